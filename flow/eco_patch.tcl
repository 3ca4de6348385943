source [file dirname [info script]]/eco_common.tcl

report_corners "clock drivers"
remove_fillers
snapshot
global_route -start_incremental

# repairs on the rerouted database
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10

# drivers of nets that stay near the slew limit
# repair_design judges a net on its own Steiner estimate, which knows nothing
# of the router's detours. In run 23's patch session net _020461_ (4 pins
# 37 um apart on 147 um of wire) read 374 ps at SS behind the QN of an SDFHx1,
# which the flow keeps, and repair_design left it; the full reroute below then
# moved other nets by up to 40% (a clock gate enable from 239 to 334 ps), and
# sign-off read 16 pins over the kit's 320 ps limit at SS on three nets. Every
# net with a pin over 80% of the limit, read on the extracted wires where the
# net kept them, gets a stronger driver: a buffer one size up, or a BUFx4f
# for all the loads of a gate, flop or macro.
set slew_limit 320.0
set buffer_stems {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 0.8 * $slew_limit} {
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
}
set upsized 0
set buffered 0
foreach {name net} $nets {
  set sources [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $sources] != 1 || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
    utl::warn FLW 1023 "Net $name has [llength $sources] driving cell pins or is no signal net, and keeps its driver."
    continue
  }
  set driver [sta::sta_to_db_inst [get_cells -of_objects $sources]]
  if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> stem flavor]} {
    set index [lsearch -exact $buffer_stems $stem]
    if {$index >= 0 && $index < [llength $buffer_stems] - 1} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $buffer_stems [expr {$index + 1}]]_ASAP7_75t_$flavor]
      incr upsized
    } else {
      utl::warn FLW 1024 "Net $name keeps its driver [$driver getName], the largest buffer."
    }
    continue
  }
  # at the output pin, which on a macro lies far from the origin
  lassign [[sta::sta_to_db_pin $sources] getAvgXY] found x y
  insert_buffer -load_pins [get_pins -of_objects $net -filter "direction==input"] -buffer_cell BUFx4f_ASAP7_75t_L \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_patch_slew_$buffered -net_name eco_patch_slew_${buffered}_net
  incr buffered
}
utl::info FLW 1021 "[dict size $nets] nets over [expr {0.8 * $slew_limit}] ps at SS: $upsized buffers one size up, $buffered gates buffered at their outputs."
repair_timing -setup -setup_margin 0 -max_passes 20 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# delay cells for what hold repair leaves
set delay_cell HB4xp67_ASAP7_75t_L
set setup_room 100
for {set round 1} {$round <= 3} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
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
      -buffer_name eco_patch_hold_$stem -net_name eco_patch_hold_${stem}_net
  }
  utl::info FLW 978 "Round $round: $delay_cell in front of [dict size $endpoints] hold endpoints."
}

source [file dirname [info script]]/port_buffers.tcl

report_corners "repaired"

lassign [clear_changed] moved changed cleared
utl::info FLW 979 "Repairs: $moved cells new or moved, $changed nets changed, $cleared routed nets cleared."
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/5_5_eco_patch_congestion.rpt

# With only the changed nets and their neighbours cleared (33,328 nets), the
# router stopped twice on DRT-1231 as its second iteration began, each time at
# a pin of a net that it had not been given, as in run 15. Every signal wire is
# cleared, as in the ECO stage, and the router follows the global routes, which
# the incremental route kept for every unchanged net.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 993 "$cleared signal nets cleared for the detailed route."

# A pin without an access point (DRT-1231) stops the router. The caught error
# holds only the message number, so the pin is read from the session's log, the
# nets of the cells within 3 um of it are cleared and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORT_DIR)/5_5_eco_patch_drc.rpt -verbose 1} message]} {
    break
  }
  set log [open $::env(LOG)]
  set found [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} [read $log]]
  close $log
  if {$attempt == 3 || ![llength $found]} {
    utl::error FLW 990 "Detailed route of the patch stopped: $message"
  }
  set instance_name [lindex $found end]
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    utl::error FLW 991 "Detailed route of the patch stopped at $instance_name, which is not in the database: $message"
  }
  set cleared [clear_wires [neighbour_nets [list $instance] [expr {3 * $dbu}]]]
  utl::warn FLW 992 "Attempt $attempt stopped at a pin of $instance_name; $cleared nets around it cleared."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(OUTPUT)
