source [file dirname [info script]]/eco_common.tcl

report_corners "patched"
snapshot
global_route -start_incremental

# slew and capacitance
# The margin leaves room for the new wires, whose parasitics are estimated
# from placement until they are routed.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10

# early port registers
# Port budgets count from the mean clock arrival at the clk port registers,
# and each must lie within 44.4 ps of it at SS. A port register more than
# 40 ps early gets a buffer in front of its clock pin. Hold at its inputs is
# repaired below with the rest.
set skew_limit 40
set skew_buffer BUFx2_ASAP7_75t_L
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(rst_n|presetn|trst_n|scan_en|tms|tdi|p.*)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^(tdo|irq|p.*)$} [get_full_name $port]]} {
    lappend outputs $port
  }
}
set registers {}
set ends [lmap path_end [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  get_property $path_end endpoint
}]
set starts [lmap path_end [find_timing_paths -path_delay max -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
  get_property $path_end startpoint
}]
foreach pin [concat $ends $starts] {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
    continue
  }
  set instance [sta::sta_to_db_inst $cell]
  if {![is_clock_sink [$instance getMaster]]} {
    continue
  }
  foreach cell_pin [get_pins -of_objects $cell] {
    if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
      dict set registers [get_full_name $cell] [list $cell_pin $instance]
    }
  }
}
set arrivals {}
foreach {name entry} $registers {
  lassign $entry clock_pin instance
  if {[lmap clock [get_property $clock_pin clocks] {get_full_name $clock}] eq "clk"} {
    dict set arrivals $name [list [get_property $clock_pin arrival_max_rise] $clock_pin $instance]
  }
}
set mean [expr {[tcl::mathop::+ {*}[lmap {name entry} $arrivals {lindex $entry 0}]] / max([dict size $arrivals], 1)}]
set early [llength [lmap {name entry} $arrivals {expr {[lindex $entry 0] < $mean - $skew_limit ? $name : [continue]}}]]
if {[dict size $arrivals] > 5000 || $early > 20} {
  utl::error FLW 1016 "[dict size $arrivals] port registers with $early early ones; the port trace is wrong."
}
set delayed 0
foreach {name entry} $arrivals {
  lassign $entry arrival clock_pin instance
  if {$arrival < $mean - $skew_limit} {
    set stem [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    insert_buffer -load_pins [list $clock_pin] -buffer_cell $skew_buffer \
      -buffer_name eco_trim_skew_$stem -net_name eco_trim_skew_${stem}_clock
    [[$instance findITerm CLK] getNet] setSigType CLOCK
    utl::info FLW 1014 [format "%s clocked %.1f ps before the port register mean of %.1f ps; buffer added." \
      $name [expr {$mean - $arrival}] $mean]
    incr delayed
  }
}
utl::info FLW 1015 [format "%d clk port registers, mean clock arrival %.1f ps at SS, %d delayed." \
  [dict size $arrivals] $mean $delayed]

# delay cells at hold endpoints under the margin
# Hold repair proper would also buffer the hundreds of endpoints within the
# flow's margin. Only the endpoints under this stage's margin get a delay
# cell, in front of the pin, where the path has the setup room.
set delay_cell HB4xp67_ASAP7_75t_L
set hold_margin 8
set setup_room 100
for {set round 1} {$round <= 3} {incr round} {
  # Endpoints are read before any slack query, which can invalidate the
  # path ends still held.
  set pins [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    $path pin
  }]
  set endpoints {}
  foreach pin $pins {
    if {[get_property $pin slack_max] > $setup_room} {
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  if {![dict size $endpoints]} {
    break
  }
  foreach {name pin} $endpoints {
    set stem [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell \
      -buffer_name eco_trim_hold_${round}_$stem -net_name eco_trim_hold_${round}_${stem}_net
  }
  utl::info FLW 1010 "Round $round: $delay_cell in front of [dict size $endpoints] hold endpoints."
}

report_corners "repaired"

# New cells keep a site free on either side. A new cell against an unchanged
# one can leave that cell's pin without an access point for the router.
set new_cells {}
foreach instance [$block getInsts] {
  if {![dict exists $::placed [$instance getName]]} {
    lappend new_cells [$instance getName]
  }
}
set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
lassign [clear_changed] moved changed cleared
utl::info FLW 1011 "Repairs: $moved cells new or moved, $changed nets changed, $cleared routed nets cleared."
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/5_5_eco_trim_congestion.rpt

# An incremental detailed route that stops on a pin without an access point
# (DRT-1231) is followed by a route of every signal net along the global
# routes, which is how the patch stage routes.
if {[catch {detailed_route -output_drc $::env(REPORT_DIR)/5_5_eco_trim_drc.rpt -verbose 1} message]} {
  utl::warn FLW 1012 "Incremental detailed route stopped: $message"
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 1013 "$cleared signal nets cleared for a full detailed route."
  detailed_route -output_drc $::env(REPORT_DIR)/5_5_eco_trim_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(OUTPUT)
