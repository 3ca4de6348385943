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

# global routes of the routed database
source [file dirname [info script]]/fastroute.tcl
if {![grt::have_routes]} {
  utl::error FLW 960 "$::env(DATABASE) holds no global routes to estimate parasitics from."
}
estimate_parasitics -global_routing

# Run 15's repairs worked on global-route estimates, and sign-off's extraction
# then read setup 41 ps and hold 29 ps worse. The routed nets' extracted
# parasitics (eco_extract.tcl, the kit's one rule set) are read at both
# corners, and nets that the repairs change fall back to the global-route
# estimate.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# The flow's constraints leave scan_en and the test controls free, so one
# session times the paths of every sign-off mode. Note that they false-path
# the clk to pclk hold checks of scan shift, which the clock balance step
# covers by matching the two insertion delays.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

proc report_corners {stage} {
  utl::info FLW 961 [format "%s: setup %.1f ps at SS, %.1f ps at FF, hold %.1f ps at SS, %.1f ps at FF." $stage \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
  # sta::max_fanout_violation_count crashes in this build, and neither Liberty
  # nor the constraints set a fanout limit.
  utl::info FLW 962 [format "%s: %d setup and %d hold endpoints failing, %d slew and %d capacitance violations." \
    $stage [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_corners "routed"

# placement before the repairs
set placed {}
foreach instance [$block getInsts] {
  dict set placed [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

global_route -start_incremental

# Slew and capacitance keep a margin, because the detailed route that follows
# the repairs moves wires.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10

# Buffer removal stops on run 17's database with GRT-0013, merging a net that
# the incremental global route does not hold, so setup repair keeps buffers.
repair_timing -setup -setup_margin 0 -max_passes 20 -skip_buffer_removal

# hold at both corners
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Hold repair can stop with a few endpoints left (RSZ-0064). Each gets a delay
# cell right in front of its pin where setup has room for it. The platform bars
# the delay cells from repair, so they come only here.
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
      -buffer_name eco_hold_$stem -net_name eco_hold_${stem}_net
  }
  utl::info FLW 963 "Round $round: $delay_cell in front of [dict size $endpoints] hold endpoints."
}

# ports stay buffered
source [file dirname [info script]]/port_buffers.tcl

report_corners "repaired"

# legalize only new and resized cells
set unchanged {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
      && [lindex [dict get $placed $name] 0] eq [[$instance getMaster] getName]} {
    $instance setPlacementStatus LOCKED
    lappend unchanged $instance
  }
}
detailed_placement
foreach instance $unchanged {
  $instance setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved
set touched {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]} {
    continue
  }
  foreach term [$instance getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "SIGNAL" && (![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
set rerouted 0
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 964 "[dict size $touched] nets changed, $rerouted routed ones cleared."

# The incremental global route reroutes only the changed nets around the fixed
# routes of the rest, and on run 17's database it ended with GRT-0116 after
# 5,677 nets changed. It is closed here with its congestion reported, and
# every signal net is then routed again from the start, as in the global route
# stage, which must end without overflow before the detailed route.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/5_4_eco_congestion_incremental.rpt

# An incremental detailed route of run 15 stopped after 13 minutes with
# DRT-1231 on a pin of a net that the repairs never touched, next to new hold
# cells. Every signal wire is therefore cleared and the router works from new
# global routes, which costs one full route.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 965 "$cleared signal nets cleared for the detailed route."
global_route -congestion_report_file $::env(REPORT_DIR)/5_4_eco_congestion.rpt

detailed_route -output_drc $::env(REPORT_DIR)/5_4_eco_drc.rpt -verbose 1

# fill cells and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(OUTPUT)
