# The tree builder balances the ungated registers against the clock gates by a
# delay chain, on its own wire estimate. On routed wires the ungated registers
# came 200 ps after the gated ones (run 9), so the chain is trimmed here on
# global-route parasitics. pclk gets the same insertion delay as clk, because
# the two are one clock in scan shift and the APB handshake paths between them
# missed hold by the difference.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer BUFx12_ASAP7_75t_L

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc single_load {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend found [$term getInst]
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

proc is_repeater {instance} {
  return [regexp {^(BUF|INV)} [[$instance getMaster] getName]]
}

proc input_net {instance} {
  set term [$instance findITerm A]
  return [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
}

# repeaters from a register's clock pin up to the first clock gate or port
proc clock_path {pin} {
  set path {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list ungated $path]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [list gated $path]
    }
    if {![is_repeater $driver]} {
      return [list other $path]
    }
    lappend path $driver
    set net [input_net $driver]
  }
  return [list ungated $path]
}

# late arrival at the slow corner, ps
proc latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

proc clk_groups {pins} {
  set gated {}
  set ungated {}
  foreach pin $pins {
    if {[lindex [clock_path $pin] 0] eq "gated"} {
      lappend gated [latency $pin]
    } else {
      lappend ungated [latency $pin]
    }
  }
  return [list [mean $gated] [mean $ungated] [llength $gated] [llength $ungated]]
}

proc report_clocks {step} {
  lassign [clk_groups [register_clock_pins clk]] gated ungated gated_count ungated_count
  set pclk [mean [lmap pin [register_clock_pins pclk] {latency $pin}]]
  utl::info FLW 970 [format "Clock arrival %s: clk gated %.1f ps (%d), ungated %.1f ps (%d), pclk %.1f ps." \
    $step $gated $gated_count $ungated $ungated_count $pclk]
  return [list $gated $ungated $pclk]
}

proc reroute {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
lassign [report_clocks "on global route"] gated ungated pclk_mean

# delay chain of the ungated registers
# It is the run of repeaters, below the branch to the clock gates, whose output
# has a single repeater load. Its first buffer stays to keep the chain's wire
# off the branch net.
set shared {}
set ungated_path {}
foreach pin [register_clock_pins clk] {
  lassign [clock_path $pin] kind path
  if {$kind eq "gated"} {
    foreach instance $path {
      dict set shared [$instance getName] 1
    }
  } elseif {$kind eq "ungated" && ![llength $ungated_path]} {
    set ungated_path $path
  }
}
set chain {}
foreach instance [lreverse $ungated_path] {
  if {[dict exists $shared [$instance getName]]} {
    continue
  }
  set next NULL
  foreach term [$instance getITerms] {
    if {[$term isOutputSignal]} {
      set next [single_load [$term getNet]]
    }
  }
  if {$next ne "NULL" && [is_repeater $next]} {
    lappend chain $instance
  } elseif {[llength $chain]} {
    break
  }
}
set chain [lrange $chain 1 end]
utl::info FLW 971 "Ungated clk branch has [llength $chain] removable chain buffers."

# trim the chain by the measured stage delay
set excess [expr {$ungated - $gated}]
set stage 0.0
if {[llength $chain] >= 2} {
  set first [get_pins [[lindex $chain 0] getName]/A]
  set last [get_pins [[lindex $chain end] getName]/A]
  set stage [expr {([latency $last] - [latency $first]) / ([llength $chain] - 1)}]
  set count [expr {min(int(round($excess / $stage)), [llength $chain])}]
  if {$count > 0} {
    global_route -start_incremental
    foreach instance [lrange $chain 0 [expr {$count - 1}]] {
      # An empty argument makes remove_buffers strip every buffer, the clock
      # tree included, so each instance is looked up first.
      set buffer [get_cells -quiet [$instance getName]]
      if {[llength $buffer] != 1} {
        utl::error FLW 972 "Chain buffer [$instance getName] not found."
      }
      remove_buffers $buffer
    }
    reroute
    utl::info FLW 973 [format "Removed %d chain buffers of %.1f ps for %.1f ps of excess." $count $stage $excess]
    lassign [report_clocks "after the chain trim"] gated ungated pclk_mean
  }
}

# pclk delay up to the clk mean
# Each buffer goes on the port's own net, so they form a chain ahead of the
# tree's root, placed beside the root.
set pclk_net [[$block findBTerm pclk] getNet]
set root [single_load $pclk_net]
if {$root eq "NULL"} {
  set root [[lindex [$pclk_net getITerms] 0] getInst]
}
set location [lmap value [$root getLocation] {expr {$value / double($dbu)}}]
if {$stage <= 0.0} {
  set stage 25.0
}
set clk_mean [mean [lmap pin [register_clock_pins clk] {latency $pin}]]
set deficit [expr {$clk_mean - $pclk_mean}]
set added 0
for {set round 0} {$round < 3 && $deficit > $stage / 2.0} {incr round} {
  set count [expr {int(round($deficit / $stage))}]
  global_route -start_incremental
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $tree_buffer -net [$pclk_net getName] -location $location \
      -buffer_name pclk_delay -net_name pclk_delay
  }
  reroute
  set before $pclk_mean
  set pclk_mean [mean [lmap pin [register_clock_pins pclk] {latency $pin}]]
  incr added $count
  set stage [expr {($pclk_mean - $before) / $count}]
  set deficit [expr {$clk_mean - $pclk_mean}]
  utl::info FLW 974 [format "Added %d pclk delay buffers, %.1f ps each, %.1f ps short of the clk mean." \
    $added $stage $deficit]
  if {$stage <= 0.0} {
    break
  }
}
report_clocks "balanced"

write_guides $::env(RESULTS_DIR)/route.guide
