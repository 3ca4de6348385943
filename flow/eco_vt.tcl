source [file dirname [info script]]/eco_common.tcl

report_corners "patched"

# threshold voltage ladders
# The flavors of a cell share their footprint and pins and differ only in the
# implant layers, so a swap needs no placement or route. The hold and setup
# rounds leave clock network cells at their flavor, so that the tree stays as
# balanced, and only the leaf driver steps move them.
proc flavor_master {master step} {
  set ladder {R L SL}
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavor]} {
    return NULL
  }
  set index [expr {[lsearch -exact $ladder $flavor] + $step}]
  if {$index < 0 || $index >= [llength $ladder]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $ladder $index]]
}

proc clock_network_cell {instance} {
  foreach term [$instance getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [regexp {^(ICG|CKINV)} [[$instance getMaster] getName]]
}

# cells on a path's data part, the launching register included, with the
# delay that each adds
# A path can begin at the register's output, whose delay then reads as zero.
proc path_stages {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set stages {}
  set started 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_full_name $pin] eq $start} {
      set started 1
    }
    if {$started && [get_property $pin direction] eq "output"} {
      set delay [expr {$previous eq "" ? 0 : $arrival - $previous}]
      lappend stages [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] $delay $pin]
    }
    set previous $arrival
  }
  return $stages
}

proc standard_cell_share {suffix} {
  set standard 0
  set count 0
  foreach instance [$::block getInsts] {
    set name [[$instance getMaster] getName]
    if {[[$instance getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr standard
    if {[string match *$suffix $name]} {
      incr count
    }
  }
  return [expr {100.0 * $count / max($standard, 1)}]
}

# faster cells on failing setup paths
# Each round moves the slowest swappable stage of every path under the margin
# one flavor faster. The margin covers the difference between this session's
# extraction and the sign-off run's.
set setup_margin 10
# The flow constraints time rst_n through the test-mode reset bypass, which
# every sign-off mode holds constant, so paths from the reset ports are left out.
set starts [all_registers -clock_pins]
foreach port [all_inputs] {
  if {[get_full_name $port] ni {rst_n presetn trst_n}} {
    lappend starts $port
  }
}
proc worst_setup {} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay max -from $::starts -corner slow] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}
utl::info FLW 1003 [format "Worst setup from registers and data inputs: %.1f ps at SS." [worst_setup]]

# leaf clock drivers
# Sign-off holds each clock pin to 60 ps of slew at the typical corner, and
# each register on a port path within 44.4 ps (5% of the period) of its
# clock's mean latency at every corner. Run 23 missed both at a few leaf
# drivers: 10 register pins at 62.9 ps at TT behind one gate copy, and
# u_splitter.lkp_valid[1] 45.5 ps before the clk mean at SS, behind a leaf
# buffer that drives ungated registers from an upper level of the tree. A
# driver swap moves every register behind it by the same few picoseconds,
# and the hold rounds below can't take it back, so a swap that adds a hold
# endpoint under 0 ps at either corner is undone.
# This session has no typical corner. Run 23's 10 slow pins read 1.21 times
# their TT slew at SS, so a driver whose register pins see more than 70 ps at
# SS (about 58 ps at TT) moves one flavor faster.
proc swap_clock_driver {driver master} {
  set before [sta::endpoint_violation_count min]
  set old [$driver getMaster]
  $driver swapMaster $master
  if {[sta::endpoint_violation_count min] > $before} {
    $driver swapMaster $old
    utl::warn FLW 1022 "[$driver getName] stays [$old getName], because [$master getName] adds a hold miss."
    return 0
  }
  return 1
}

set clock_slew_limit 70
set clock_swaps {}
foreach net [slow_clock_nets $clock_slew_limit] {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set driver [$term getInst]
    set faster [flavor_master [$driver getMaster] 1]
    if {$faster ne "NULL" && ![dict exists $clock_swaps [$driver getName]]} {
      dict set clock_swaps [$driver getName] [swap_clock_driver $driver $faster]
    }
  }
}
utl::info FLW 1005 "[llength [lsearch -all [dict values $clock_swaps] 1]] clock drivers one flavor faster for slew;\
 [llength [slow_clock_nets $clock_slew_limit]] clock nets still over $clock_slew_limit ps at SS."

# drivers of data nets over the slew limit
# The patch stage repairs slew on its own wire estimate and then routes every
# signal net again, which moved some slews by up to 40%: run 23's sign-off read
# 16 pins over the kit's 320 ps limit at SS and 6 at FF on three nets, up to
# 364 ps behind the QN of a scan flop, which the flow keeps at SDFHx1. This
# session's extraction holds the final wires, so the driver of a net with a pin
# over 95% of the limit at either corner moves one flavor faster, for up to two
# rounds.
set slew_limit 320.0
proc slow_data_drivers {limit} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    foreach source [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set driver [sta::sta_to_db_inst [get_cells -of_objects $source]]
      if {![[$driver getMaster] isBlock] && ![clock_network_cell $driver]} {
        dict set drivers [$driver getName] $driver
      }
    }
  }
  return $drivers
}
set slew_swaps {}
for {set round 1} {$round <= 2} {incr round} {
  set drivers [slow_data_drivers [expr {0.95 * $slew_limit}]]
  set changed 0
  foreach {name driver} $drivers {
    set faster [flavor_master [$driver getMaster] 1]
    if {$faster ne "NULL"} {
      $driver swapMaster $faster
      dict set slew_swaps $name 1
      incr changed
    }
  }
  utl::info FLW 1009 [format "Slew round %d: %d drivers of nets over %.0f ps, %d one flavor faster; %d pins over %.0f ps." \
    $round [dict size $drivers] [expr {0.95 * $slew_limit}] $changed [sta::max_slew_violation_count] $slew_limit]
  if {!$changed} {
    break
  }
}
foreach {name driver} [slow_data_drivers $slew_limit] {
  utl::warn FLW 1020 "The net that $name ([[$driver getMaster] getName]) drives stays over $slew_limit ps."
}

# registers at the ends of paths from data inputs and to outputs
# scan_en is left out, because it reaches every scan flop and every sign-off
# mode holds it. The scan inputs stay, since func times them at 355 ps.
proc port_register_clock_pins {} {
  set names {}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk tck rst_n presetn trst_n scan_en}} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  foreach path_end [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1 -corner slow] {
    # a port at this end reads as no cell
    if {![catch {get_cells -of_objects [get_property $path_end endpoint]} cell]} {
      dict set names "[get_full_name $cell]/CLK" 1
    }
  }
  foreach path_end [find_timing_paths -path_delay max -to $outputs -group_path_count 100000 -endpoint_path_count 50 \
                      -unique_paths_to_endpoint -corner slow] {
    # a port at this end reads as no cell
    if {![catch {get_cells -of_objects [get_property $path_end startpoint]} cell]} {
      dict set names "[get_full_name $cell]/CLK" 1
    }
  }
  return $names
}

# offsets in ps from the clock's mean at SS of the port registers, by leaf driver
proc port_offsets {clock ports} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set mean [dict get $means slow]
  set offsets {}
  dict for {pin corners} $latencies {
    if {![dict exists $ports [get_full_name $pin]]} {
      continue
    }
    set net [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    set driver NULL
    foreach term [[$net getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver ne "NULL"} {
      dict lappend offsets [$driver getName] [expr {([dict get $corners slow] - $mean) * 1e12}]
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0
  dict for {driver values} $offsets {
    foreach value $values {
      if {abs($value) > abs($worst)} {
        set worst $value
      }
    }
  }
  return $worst
}

# A driver whose port registers sit more than 40 ps to one side of the clk
# mean at SS moves one flavor toward it, unless the slew step moved it.
set offset_limit 40.0
set ports [port_register_clock_pins]
set offsets [port_offsets clk $ports]
utl::info FLW 1006 [format "%d port registers; worst offset from the clk mean %.1f ps at SS." [dict size $ports] [worst_offset $offsets]]
set offset_swaps 0
dict for {name values} $offsets {
  set early [expr {[tcl::mathfunc::min {*}$values] < -$offset_limit}]
  set late [expr {[tcl::mathfunc::max {*}$values] > $offset_limit}]
  if {$early == $late || [dict exists $clock_swaps $name]} {
    continue
  }
  set driver [$block findInst $name]
  set master [flavor_master [$driver getMaster] [expr {$early ? -1 : 1}]]
  if {$master eq "NULL"} {
    utl::warn FLW 1007 "Leaf driver $name has no flavor [expr {$early ? "slower" : "faster"}] for its port registers."
    continue
  }
  dict set clock_swaps $name 1
  incr offset_swaps [swap_clock_driver $driver $master]
}
utl::info FLW 1008 [format "%d leaf drivers one flavor toward the clk mean; worst port offset %.1f ps at SS." \
  $offset_swaps [worst_offset [port_offsets clk $ports]]]

# slower cells on failing hold paths
# A path that misses hold has its stage with the most setup slack moved one
# flavor slower, where that slack is at least the setup room.
set setup_room 60
set held {}
set swaps {}
for {set round 1} {$round <= 4} {incr round} {
  # Stages are read from every path before any slack query, which can
  # invalidate the path ends still held.
  set paths [lmap path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    path_stages $path_end
  }]
  set chosen {}
  foreach stages $paths {
    set best NULL
    set best_room $setup_room
    foreach stage $stages {
      lassign $stage instance delay pin
      set room [get_property $pin slack_max]
      if {[clock_network_cell $instance] || [dict exists $slew_swaps [$instance getName]]
          || [flavor_master [$instance getMaster] -1] eq "NULL" || $room < $best_room} {
        continue
      }
      set best $instance
      set best_room $room
    }
    if {$best ne "NULL"} {
      dict set chosen [$best getName] $best
    }
  }
  if {![dict size $chosen]} {
    break
  }
  foreach {name instance} $chosen {
    $instance swapMaster [flavor_master [$instance getMaster] -1]
    dict incr swaps $name -1
    dict set held $name 1
  }
  utl::info FLW 1004 [format "Hold round %d: %d cells one flavor slower, hold %.1f ps at FF." $round [dict size $chosen] \
    [sta::worst_slack -min -corner fast]]
}
set slvt_ceiling 30.0
set hold_floor 5
for {set pass 1} {$pass <= 3} {incr pass} {
  for {set round 1} {$round <= 40} {incr round} {
    set chosen {}
    foreach path_end [find_timing_paths -path_delay max -from $starts -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
      set best NULL
      set best_delay -1
      foreach stage [path_stages $path_end] {
        lassign $stage instance delay
        if {[dict exists $held [$instance getName]] || [clock_network_cell $instance]
            || [flavor_master [$instance getMaster] 1] eq "NULL"} {
          continue
        }
        if {$delay > $best_delay} {
          set best $instance
          set best_delay $delay
        }
      }
      if {$best ne "NULL"} {
        dict set chosen [$best getName] $best
      }
    }
    if {![dict size $chosen] || [standard_cell_share _SL] > $slvt_ceiling} {
      break
    }
    foreach {name instance} $chosen {
      $instance swapMaster [flavor_master [$instance getMaster] 1]
      dict incr swaps $name
    }
    utl::info FLW 1000 [format "Pass %d round %d: %d cells one flavor faster, setup %.1f ps at SS." $pass $round \
      [dict size $chosen] [worst_setup]]
  }

  # A swapped cell on a path that then has less than the hold floor goes back
  # one flavor and stays there.
  set reverted 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100000 -endpoint_path_count 1] {
    foreach stage [path_stages $path_end] {
      set instance [lindex $stage 0]
      set name [$instance getName]
      if {[dict exists $swaps $name] && [dict get $swaps $name] > 0} {
        $instance swapMaster [flavor_master [$instance getMaster] -1]
        dict incr swaps $name -1
        dict set held $name 1
        incr reverted
      }
    }
  }
  utl::info FLW 1001 "Pass $pass: $reverted swaps undone for hold."
  if {!$reverted} {
    break
  }
}

# faster capture clocks for the last hold misses
# A miss whose launching register is already at the slowest flavor and has
# no cell after it, such as a scan input fed straight from the previous
# flop's QN, can't be mended above. Run 25 left one (-2.0 ps at FF), so the
# capturing register's leaf clock driver moves one flavor faster instead.
# The swap stays only if it lowers the hold endpoint count and leaves setup
# and the port offsets no worse. Drivers that the slew or offset steps moved
# are left alone.
set hold_ends [lmap path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  get_property $path_end endpoint
}]
set capture_swaps 0
foreach end_pin $hold_ends {
  set end_name [get_full_name $end_pin]
  # a port at this end reads as no cell
  if {[catch {get_cells -of_objects $end_pin} cell]} {
    continue
  }
  set clock_term [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    continue
  }
  set driver NULL
  foreach term [[$clock_term getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL" || [dict exists $clock_swaps [$driver getName]]} {
    utl::warn FLW 1026 "Hold endpoint $end_name keeps its clock driver."
    continue
  }
  set old [$driver getMaster]
  set faster [flavor_master $old 1]
  if {$faster eq "NULL"} {
    utl::warn FLW 1026 "Hold endpoint $end_name keeps its clock driver [$driver getName], which has no faster flavor."
    continue
  }
  set count [sta::endpoint_violation_count min]
  set setup [worst_setup]
  set offset [worst_offset [port_offsets clk $ports]]
  $driver swapMaster $faster
  set new_count [sta::endpoint_violation_count min]
  set new_setup [worst_setup]
  set new_offset [worst_offset [port_offsets clk $ports]]
  if {$new_count < $count && ($new_setup >= $setup || $new_setup >= $setup_margin)
      && abs($new_offset) <= max(abs($offset), $offset_limit)} {
    dict set clock_swaps [$driver getName] 1
    incr capture_swaps
    utl::info FLW 1027 [format "%s: clock driver %s one flavor faster; hold endpoints %d to %d, setup %.1f to %.1f ps, port offset %.1f to %.1f ps." \
      $end_name [$driver getName] $count $new_count $setup $new_setup $offset $new_offset]
  } else {
    $driver swapMaster $old
    utl::warn FLW 1026 [format "%s keeps clock driver %s: hold endpoints %d to %d, setup %.1f to %.1f ps, port offset %.1f to %.1f ps." \
      $end_name [$driver getName] $count $new_count $setup $new_setup $offset $new_offset]
  }
}
utl::info FLW 1028 [format "%d hold endpoints at the end of the rounds, %d capture clock drivers one flavor faster; hold %.1f ps at FF." \
  [llength $hold_ends] $capture_swaps [sta::worst_slack -min -corner fast]]

utl::info FLW 1002 [format "%d cells faster, %d slower; SLVT %.1f%% of standard cells." \
  [llength [lmap {name count} $swaps {expr {$count > 0 ? $name : [continue]}}]] \
  [llength [lmap {name count} $swaps {expr {$count < 0 ? $name : [continue]}}]] [standard_cell_share _SL]]
report_corners "swapped"

write_db $::env(OUTPUT)
