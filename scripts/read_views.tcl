set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# names in one dictionary and not in the other, the first few of each and the count
proc compare_names {left right} {
  set only_left [lsort [dict keys [dict remove $left {*}[dict keys $right]]]]
  set only_right [lsort [dict keys [dict remove $right {*}[dict keys $left]]]]
  return [list [join [lrange $only_left 0 4]] [join [lrange $only_right 0 4]] [expr {[llength $only_left] + [llength $only_right]}]]
}

# abstract
read_lef $::env(TECH_LEF)
read_lef $views/mgc.lef
set master [[ord::get_db] findMaster mgc]
check {$master ne "NULL"} "LEF macro mgc"
if {$master eq "NULL"} {
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
lassign $::env(DIE_SIZE) die_width die_height
check {[$master getType] eq "BLOCK"} "LEF macro of class [$master getType]"
check {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001} \
  [format "LEF size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]

set lef_pins {}
set supplies {}
set off_edge {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$master getWidth] || [$box yMax] >= [$master getHeight]} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend off_edge $name
  }
}
check {[lsort $supplies] eq {VDD VSS}} "LEF supply pins [lsort $supplies]"
check {[llength $off_edge] == 0} "[dict size $lef_pins] LEF signal pins on the die edge, off it [join [lrange $off_edge 0 4]]"

# netlist ports, as the flat timing read them
set figures [open $::env(FIGURES)]
set netlist_pins {}
set rows {}
set periods {}
while {[gets $figures line] >= 0} {
  switch [lindex $line 0] {
    port {dict set netlist_pins [lindex $line 1] [lindex $line 2]}
    clock {dict set periods [lindex $line 1] [lindex $line 2]}
    default {lappend rows $line}
  }
}
close $figures
lassign [compare_names $lef_pins $netlist_pins] only_lef only_netlist count
check {$count == 0} "LEF pins against netlist ports, only in LEF $only_lef, only in netlist $only_netlist"

# timing models
# The chip reads the max library for setup and the min library for hold, as
# this top does, and both must hold the same cell.
read_liberty -max $views/mgc_${corner}_max.lib
read_liberty -min $views/mgc_${corner}_min.lib
foreach delay {max min} {
  set library mgc_${corner}_$delay
  set cell [get_lib_cells -quiet $library/mgc]
  check {[llength $cell] == 1} "Liberty cell mgc in library $library"
  if {[llength $cell] != 1} {
    exit 1
  }
  set area [get_property $cell area]
  check {abs($area - $width * $height) < 0.01} [format "$library area %.3f um2, LEF %.3f um2" $area [expr {$width * $height}]]
  dict set library_pins $delay [lsort [lmap pin [get_lib_pins $library/mgc/*] {get_name $pin}]]
}
check {[dict get $library_pins max] eq [dict get $library_pins min]} "pins of the max and min libraries alike"

set buses {}
set lib_pins {}
foreach pin [get_lib_pins mgc_${corner}_max/mgc/*] {
  set name [get_name $pin]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  }
  dict set lib_pins $name [get_property $pin direction]
}
set lib_pins [dict remove $lib_pins {*}[dict keys $buses]]
lassign [compare_names $lef_pins $lib_pins] only_lef only_lib count
check {$count == 0} "LEF pins against Liberty pins, only in LEF $only_lef, only in Liberty $only_lib"
set turned {}
dict for {name direction} $lib_pins {
  if {[dict exists $lef_pins $name] && [dict get $lef_pins $name] ne $direction} {
    lappend turned $name
  }
}
check {[llength $turned] == 0} "pin directions of LEF and Liberty, differing [join [lrange $turned 0 4]]"

# The model is instantiated in a top of the same ports and timed there, as the
# chip will time it.
set work $::env(WORK)
file mkdir $work
set top [open $work/mgc_top_$corner.v w]
set declarations {}
set connections {}
dict for {name direction} $lib_pins {
  if {[regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
    if {[dict exists $declarations $bus]} {
      continue
    }
    set bits [dict get $buses $bus]
    dict set declarations $bus "$direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
    lappend connections ".$bus\($bus\)"
  } else {
    dict set declarations $name "$direction $name;"
    lappend connections ".$name\($name\)"
  }
}
puts $top "module mgc_top ([join [dict keys $declarations] {, }]);"
foreach declaration [dict values $declarations] {
  puts $top "  $declaration"
}
puts $top "  mgc u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $work/mgc_top_$corner.v
link_design mgc_top

dict for {name period} $periods {
  create_clock -name $name -period $period [get_ports $name]
}
# The model keeps its clock insertion delay in clock tree path arcs, which
# count only on a propagated clock.
set_propagated_clock [all_clocks]

# output loads of the block's own constraints
set constraints [open $views/func.sdc]
while {[gets $constraints line] >= 0} {
  if {[string match {set_load *} $line]} {
    eval $line
  }
}
close $constraints

foreach row $rows {
  lassign $row interface name kind clock
  if {$kind eq "setup"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } elseif {$kind eq "clock_to_output_max"} {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}

# A model figure differs from the flat one, which carries the OCV derates, by
# the interpolation of its tables. The latest clock-to-output comes from the
# max library and the earliest from the min library.
set tolerance 5.0
set outside {}
puts [format "%-9s %-15s %-19s %9s %9s %7s" interface port figure model flat diff]
foreach row $rows {
  lassign $row interface name kind clock flat
  set port [get_ports $name]
  switch $kind {
    setup {set ends [find_timing_paths -from $port -path_delay max]}
    hold {set ends [find_timing_paths -from $port -path_delay min]}
    clock_to_output_max {set ends [find_timing_paths -to $port -path_delay max]}
    clock_to_output_min {set ends [find_timing_paths -to $port -path_delay min]}
    default {set ends {}}
  }
  if {![llength $ends]} {
    puts [format "%-9s %-15s %-19s %9s %9.1f" $interface $name $kind none $flat]
    lappend outside $name
    continue
  }
  set end [lindex $ends 0]
  if {$kind eq "setup"} {
    set model [expr {[dict get $periods $clock] - [get_property $end slack]}]
  } elseif {$kind eq "hold"} {
    set model [expr {-[get_property $end slack]}]
  } else {
    set model [get_property [lindex [get_property $end points] end] arrival]
  }
  set difference [expr {$model - $flat}]
  puts [format "%-9s %-15s %-19s %9.1f %9.1f %7.1f" $interface $name $kind $model $flat $difference]
  if {abs($difference) > $tolerance} {
    lappend outside $name
  }
}
check {[llength $rows] > 0 && [llength $outside] == 0} \
  "model against flat timing within $tolerance ps in [llength $rows] figures, outside [join [lrange $outside 0 4]]"

if {$failures > 0} {
  puts "read_views: $failures failed"
  exit 1
}
puts "read_views: all passed"
