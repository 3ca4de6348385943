# Insertion delay and skew of each clock at its registers, and the spread of the
# registers behind each interface, for one mode and one corner a session.
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Clocks are propagated first, because the estimate leaves ideal clock nets out.
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  # the same clock wire estimate as the flow's tree stage
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_worst_slack -max

# Latency of a register's clock pin from its clock's edge, averaged over early and
# late arrival. A register on an inverted clock arrives half a period later. Only
# tck has such registers, and its half period is far above any insertion delay.
proc latency {pin} {
  set times {}
  foreach clock [get_property $pin clocks] {
    set period [get_property $clock period]
    set window [expr {$period / 2.0 > 2000.0 ? $period / 2.0 : $period}]
    foreach side {min max} {
      set arrival [get_property $pin arrival_${side}_rise]
      if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e9} {
        continue
      }
      lappend times [expr {fmod($arrival, $window)}]
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc clock_pins {instances} {
  set pins {}
  foreach instance $instances {
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[get_property $pin lib_pin_name] in {CLK clk}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc spread {pins} {
  set values {}
  foreach pin $pins {
    set value [latency $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# registers loaded by an input, through buffers and inverters
proc registers_after {port} {
  set found {}
  set nets [get_nets -quiet [get_full_name $port]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set instance [get_cells -of_objects $pin]
        set cell [get_property $instance ref_name]
        if {[regexp {^(BUF|INV|HB)} $cell]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction==output"]]
        } elseif {[llength [clock_pins [list $instance]]]} {
          lappend found $instance
        }
      }
    }
    set nets $next
  }
  return $found
}

# registers that drive an output, through buffers, inverters and the scan_out gates
proc registers_before {port} {
  set found {}
  set nets [get_nets -quiet [get_full_name $port]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set instance [get_cells -of_objects $pin]
        set cell [get_property $instance ref_name]
        if {[llength [clock_pins [list $instance]]]} {
          lappend found $instance
        } elseif {[regexp {^(BUF|INV|HB|AND2)} $cell]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction==input"]]
        }
      }
    }
    set nets $next
  }
  return $found
}

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE) corner $::env(CORNER)"
puts $report [format "%-6s %8s %10s %10s %10s %10s" clock registers min_ps max_ps mean_ps skew_ps]

# registers of each clock
# The SRAM clock pins hang on the register tree at their own level, so they
# get a row of their own and stay out of the clock's mean and skew, as in
# sign-off.
set macro_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend macro_pins $pin
      continue
    }
    lappend pins $pin
  }
  lassign [spread $pins] count low high mean
  set ::clock_mean($name) $mean
  puts $report [format "%-6s %8d %10.1f %10.1f %10.1f %10.1f" $name $count $low $high $mean [expr {$high - $low}]]
}
lassign [spread $macro_pins] count low high mean
puts $report [format "%-6s %8d %10.1f %10.1f %10.1f %10.1f" macros $count $low $high $mean [expr {$high - $low}]]

# Sign-off holds each register on a port path to within 5% of the period of
# its clock's mean arrival over all registers, clock gates and macros aside.
proc worst_offset {pins} {
  set worst 0.0
  foreach pin $pins {
    set value [latency $pin]
    set clock [lindex [get_property $pin clocks] 0]
    if {$value eq "" || $clock eq "" || ![info exists ::clock_mean([get_name $clock])]} {
      continue
    }
    set offset [expr {$value - $::clock_mean([get_name $clock])}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# registers at each interface
puts $report ""
puts $report [format "%-10s %8s %10s %10s %10s %10s %10s" interface registers min_ps max_ps mean_ps spread_ps offset_ps]
foreach {interface patterns} {
  request  {req_*}
  egress   {egr_*}
  lookup   {lkp*}
  response {rsp*}
  apb      {paddr* psel penable pwrite pwdata* pstrb* prdata* pready pslverr irq}
  tap      {tms tdi tdo}
  scan     {scan_in* scan_out*}
} {
  set pins {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set registers [registers_after $port]
    } else {
      set registers [registers_before $port]
    }
    foreach pin [clock_pins $registers] {
      if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
      }
    }
  }
  set pins [lsort -unique $pins]
  lassign [spread $pins] count low high mean
  puts $report [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f %10.1f" $interface $count $low $high $mean \
    [expr {$high - $low}] [worst_offset $pins]]
}
close $report
