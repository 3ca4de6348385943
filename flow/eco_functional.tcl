define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source [file dirname [info script]]/fastroute.tcl
if {![grt::have_routes]} {
  utl::error FLW 1100 "$::env(DATABASE) holds no global routes for the incremental route."
}

set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Scan shift times clk and pclk as one clock group, so the new scan hops get
# hold repair only with the flow's pclk and clk hold false paths taken out.
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]

# start cells, their places and their nets' pins
set start_cells {}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# The first round makes the netlist edits and repairs the endpoints that they
# touch on placement estimates. The second starts from the first round's
# routed database and its extracted parasitics, and repairs any endpoint of
# the whole design that then misses hold.
set first_round [info exists ::env(EDITS)]
if {!$first_round} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
}

global_route -start_incremental

# netlist edits
set new_cells {}
if {$first_round} {
  source $::env(EDITS)
  foreach name [concat $eco_new_cells $eco_new_flops] {
    lappend new_cells [$block findInst $name]
  }
  utl::info FLW 1101 "[llength $eco_new_cells] gates and [llength $eco_new_flops] flops added, [llength $eco_removed] gates removed, [llength $eco_changed_flops] registers take new data cones."
}

# The fillers under and beside each new cell make room for it, and only new
# cells move in detailed placement.
proc clear_fillers {cells halo} {
  set bin [expr {5 * $::dbu}]
  set bins {}
  foreach other [$::block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER" && ![string match "DECAP*" [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] x y
    dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] $other
  }
  set removed 0
  foreach cell $cells {
    lassign [$cell getLocation] x y
    for {set column [expr {($x - $halo) / $bin}]} {$column <= ($x + $halo) / $bin} {incr column} {
      for {set row [expr {($y - $halo) / $bin}]} {$row <= ($y + $halo) / $bin} {incr row} {
        if {![dict exists $bins $column,$row]} {
          continue
        }
        set kept {}
        foreach other [dict get $bins $column,$row] {
          lassign [$other getLocation] ox oy
          if {abs($ox - $x) <= $halo && abs($oy - $y) <= $halo} {
            odb::dbInst_destroy $other
            incr removed
          } else {
            lappend kept $other
          }
        }
        dict set bins $column,$row $kept
      }
    }
  }
  return $removed
}

proc place_new {cells} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# A repeater that the repair puts on a straight wire across a macro has no row
# within reach of the legalizer, so it goes to the nearest spot beside a macro
# edge that lies clear of every macro.
proc overlaps_macro {x y width height boxes} {
  foreach box $boxes {
    if {$x + $width > [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc move_off_macros {cells} {
  set margin [expr {2 * $::dbu}]
  set core [$::block getCoreArea]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set moved 0
  foreach cell $cells {
    lassign [$cell getLocation] x y
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    if {![overlaps_macro $x $y $width $height $boxes]} {
      continue
    }
    set best {}
    foreach box $boxes {
      foreach spot [list [list [expr {[$box xMin] - $margin - $width}] $y] [list [expr {[$box xMax] + $margin}] $y] \
                         [list $x [expr {[$box yMin] - $margin - $height}]] [list $x [expr {[$box yMax] + $margin}]]] {
        lassign $spot sx sy
        if {$sx < [$core xMin] || $sx + $width > [$core xMax] || $sy < [$core yMin] || $sy + $height > [$core yMax]
            || [overlaps_macro $sx $sy $width $height $boxes]} {
          continue
        }
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $sx $sy]
        }
      }
    }
    $cell setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  return $moved
}

set halo [expr {4 * $dbu}]
set endpoints {}
if {$first_round} {
  set fillers [clear_fillers $new_cells $halo]
  place_new $new_cells
  check_placement
  utl::info FLW 1102 "$fillers filler and decap cells cleared around the new cells."

  # new loads far out on start nets
  # Start nets are not buffered, so a new gate far from the driver of the
  # start net that it reads would stretch that net past the slew limit (551 ps
  # at a gate 263 um from the driver). Such loads go behind a buffer at the
  # driver, and the new net beyond it is repaired with the others.
  set reach [expr {50 * $dbu}]
  set far {}
  foreach inst $new_cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || ![$term isInputSignal] || [$net getSigType] ne "SIGNAL"
          || [string match eco_net_* [$net getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [lsearch -exact $new_cells [$driver getInst]] >= 0} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      lassign [$inst getLocation] lx ly
      if {abs($dx - $lx) + abs($dy - $ly) > $reach} {
        set pin [get_pins -of_objects [get_cells [regsub -all {[][]} [$inst getName] {\\&}]] \
          -filter "name==[[$term getMTerm] getName]"]
        dict lappend far [$net getName] $pin
        dict set far_drivers [$net getName] [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
      }
    }
  }
  set index 0
  dict for {name pins} $far {
    incr index
    insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_R -location [dict get $far_drivers $name] \
      -buffer_name eco_far_$index -net_name eco_net_far_$index
  }
  utl::info FLW 1111 "[llength [concat {*}[dict values $far]]] new loads on $index start nets far from their drivers take a buffer at the driver."

  # setup of the new logic
  # The copied gates keep the sizes of a synthesis that saw none of their
  # placed wires. Every start cell is dont_touch, and the start nets too while
  # slew and load are repaired, so only new gates are sized and only new nets
  # buffered. The setup repair then sizes new gates alone, because its
  # buffering moves pins on start nets whatever their dont_touch.
  estimate_parasitics -placement
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  unset_dont_touch [get_cells [concat $eco_new_cells $eco_new_flops]]
  unset_dont_touch [get_cells -quiet eco_far_*]
  unset_dont_touch [get_nets -quiet eco_net_*]
  repair_design
  utl::info FLW 1112 "[sta::max_slew_violation_count] pins over their slew limit on placement estimates after the repair."
  unset_dont_touch [get_nets *]
  repair_timing -setup -setup_margin 10 -sequence "sizeup,swap" -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -max_passes 20
  unset_dont_touch [get_cells *]

  # The new cones start on release nets whose own paths can be close to the
  # limit. Cells on the worst clk path to each new or changed register that
  # still misses take the SLVT flavor of their master, which has the same
  # footprint, so no start cell moves. Registers keep theirs, so the clock
  # tree's sinks stay as they are. The flow constraints also time rst_n
  # through the test-mode reset select, which no mode of the sign-off times,
  # and those paths are left alone.
  set data_pins {}
  foreach name [concat $eco_new_flops $eco_changed_flops] {
    lappend data_pins [get_pins -of_objects [get_cells $name] -filter "name==D"]
  }
  set flavor_swaps 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set swapped 0
    foreach pin $data_pins {
      foreach end [find_timing_paths -to $pin -path_delay max -path_group clk -group_path_count 1] {
        if {[get_property $end slack] >= 10.0} {
          continue
        }
        foreach point [get_property $end points] {
          set cell [get_cells -quiet -of_objects [get_property $point pin]]
          if {$cell eq "" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [get_property $cell ref_name] -> stem]
              || [regexp {^(SDF|DFF|DLL|ICG|TAP|FILL|DECAP)} [get_property $cell ref_name]]} {
            continue
          }
          replace_cell $cell ${stem}SL
          incr swapped
        }
      }
    }
    if {!$swapped} {
      break
    }
    incr flavor_swaps $swapped
    estimate_parasitics -placement
  }
  set repaired {}
  foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
      lappend repaired $inst
    }
  }
  set new_cells [concat $new_cells $repaired]
  set off_macros [move_off_macros $repaired]
  set fillers [clear_fillers $repaired [expr {15 * $dbu}]]
  place_new $new_cells
  check_placement
  utl::info FLW 1110 "Setup repair of the new logic: [llength $repaired] buffers added ($off_macros moved off macros), $flavor_swaps cells on the worst paths made SLVT, $fillers more fillers cleared."

  # timing of the touched endpoints
  estimate_parasitics -placement
  foreach name [concat $eco_new_flops $eco_changed_flops] {
    lappend endpoints [get_pins -of_objects [get_cells $name] -filter "name==D"]
  }
  foreach name [lsort -unique [concat $eco_new_flops $eco_scan_successors]] {
    lappend endpoints [get_pins -of_objects [get_cells $name] -filter "name==SI"]
  }
  set hold_margin 15.0
} else {
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [$path pin]
  }
  utl::info FLW 1109 [format "Extracted: setup %.1f ps at SS, hold %.1f ps at FF, %d endpoints miss hold." \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [llength $endpoints]]
  if {![llength $endpoints]} {
    write_db $::env(OUTPUT)
    exit
  }
  set hold_margin 0.0
}
proc report_endpoints {stage} {
  foreach pin $::endpoints {
    utl::info FLW 1103 [format "%s: %s setup %.1f ps, hold %.1f ps" $stage [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
report_endpoints "placed"

# hold on the touched endpoints
# Placement estimates of the short new wires can be some picoseconds off,
# so the first round repairs to a margin of 15 ps. The second repairs on
# extracted parasitics every endpoint that misses hold.
set delay_cell HB4xp67_ASAP7_75t_L
set added {}
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach pin $endpoints {
    if {[get_property $pin slack_min] < $hold_margin && [get_property $pin slack_max] > 100.0} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    set stem [string trim [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _] _]
    set name [expr {$first_round ? "eco_hold" : "eco_extracted_hold"}]_${round}_$stem
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell -buffer_name $name -net_name ${name}_net]
    lappend added [sta::sta_to_db_inst $buffer]
  }
  set fillers [clear_fillers $added $halo]
  place_new [concat $new_cells $added]
  if {$first_round} {
    estimate_parasitics -placement
  }
  utl::info FLW 1104 "Round $round: $delay_cell in front of [llength $short] endpoints, $fillers more fillers cleared."
}
set new_cells [concat $new_cells $added]
check_placement
report_endpoints "repaired"

# nets whose pins changed lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
set cleared 0
foreach {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 1105 "[dict size $touched] nets with changed pins, $cleared of them lose their wires."
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_functional_congestion.rpt

# A pin without an access point (DRT-1231) stops the router. The caught error
# holds only the message number, so the pin is read from the session's log,
# the nets of the cells within 1 um of it lose their wires too, and the route
# runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORT_DIR)/eco_functional_drc.rpt -verbose 1} message]} {
    break
  }
  set log [open $::env(LOG)]
  set found [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} [read $log]]
  close $log
  if {$attempt == 4 || ![llength $found]} {
    utl::error FLW 1106 "Detailed route of the ECO stopped: $message"
  }
  set inst [$block findInst [lindex $found end]]
  if {$inst eq "NULL"} {
    utl::error FLW 1107 "Detailed route of the ECO stopped at [lindex $found end], which is not in the database: $message"
  }
  set box [$inst getBBox]
  set cleared 0
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMin] > [$box xMax] + $dbu || [$near xMax] < [$box xMin] - $dbu
        || [$near yMin] > [$box yMax] + $dbu || [$near yMax] < [$box yMin] - $dbu} {
      continue
    }
    foreach term [$other getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  utl::warn FLW 1108 "Attempt $attempt stopped at a pin of [$inst getName]; $cleared nets around it lose their wires."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(OUTPUT)
