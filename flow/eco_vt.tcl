source [file dirname [info script]]/eco_common.tcl

report_corners "patched"

# threshold voltage ladders
# The flavors of a cell share their footprint and pins and differ only in the
# implant layers, so a swap needs no placement or route. Clock network cells
# keep their flavor, so that the tree stays as balanced.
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
      if {[clock_network_cell $instance] || [flavor_master [$instance getMaster] -1] eq "NULL" || $room < $best_room} {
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

utl::info FLW 1002 [format "%d cells faster, %d slower; SLVT %.1f%% of standard cells." \
  [llength [lmap {name count} $swaps {expr {$count > 0 ? $name : [continue]}}]] \
  [llength [lmap {name count} $swaps {expr {$count < 0 ? $name : [continue]}}]] [standard_cell_share _SL]]
report_corners "swapped"

write_db $::env(OUTPUT)
