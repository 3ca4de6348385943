# One library a session, because with several corners loaded the fast model
# takes the slow clock-to-output.
set corner $::env(CORNER)
set delay $::env(DELAY)
set name mgc_${corner}_$delay
set out $::env(VIEWS_DIR)

foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(DATABASE)
read_spef $out/mgc_$corner.spef
read_sdc $out/func.sdc

# The timer keeps the reduced parasitics of a net from its first delay
# calculation. Timing is brought up to date before the writer sets the output
# loads aside, so that the flat arrivals below see them as the chip will
# (without this, lkp2_data[95] came out 19 ps early).
report_wns -digits 1
write_timing_model -library_name $name $out/$name.lib
set file [open $out/$name.lib]
set text [read $file]
close $file

# on-chip variation
# write_timing_model sets the derates of the constraints aside. Each arc is
# then moved by the difference that the derates make to flat timing, so that
# it carries the derate as the block's own sign-off splits it between data and
# clock paths. A setup or hold arc moves with the slack at its pin and a clock
# tree path arc with the clock latency.
#
# The writer gives one clock-to-output table, from the latest arrival. The max
# library keeps the latest derated arrival and the min library gets the
# earliest, so that the chip is never optimistic for setup with the one or for
# hold with the other.
set arcs {}
set edges {}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set sense ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_sense\s*:\s*([a-z_]+)} $line -> sense]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type]} {
    lappend arcs [list $pin $related $type $sense]
    if {$related ne ""} {
      dict lappend edges [list $pin [string match hold_* $type]] [list $related $type]
    }
  }
}

# The slack at a pin is that of its worst path to any clock edge. Where the
# arcs of a pin refer to more than one clock edge, as for presetn, each is
# timed on its own paths.
set shared {}
dict for {key list} $edges {
  if {[llength [lsort -unique $list]] > 1} {
    lappend shared [lindex $key 0]
  }
}
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend port_clocks [get_full_name $source] $clock
  }
}

# The budgets of the constraints refer to register clock pins, whose derated
# latency and common path credit would count into the slack. Every port with
# an arc is therefore timed from or to its clock at the port alone, as the
# model times it.
set port_related {}
foreach arc $arcs {
  lassign $arc pin related
  if {$related ne ""} {
    dict set port_related $pin $related 1
  }
}
dict for {pin relateds} $port_related {
  set port [get_ports $pin]
  if {[get_property $port direction] eq "input"} {
    unset_input_delay $port
  } else {
    unset_output_delay $port
  }
  foreach related [dict keys $relateds] {
    foreach clock [dict get $port_clocks $related] {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock -add_delay $port
      } else {
        set_output_delay 0 -clock $clock -add_delay $port
      }
    }
  }
}

proc arc_figures {arcs shared port_clocks output_delay} {
  sta::redirect_string_begin
  report_clock_latency -digits 4
  set report [sta::redirect_string_end]
  set latencies {}
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
    } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> min max]} {
      dict set latencies $clock $from $to [list min $min max $max]
    }
  }

  set figures {}
  foreach arc $arcs {
    lassign $arc pin related type sense
    foreach rf {rise fall} {
      if {[regexp {^(min|max)_clock_tree_path$} $type -> delay]} {
        set from [expr {$sense eq "negative_unate" ? [string map {rise fall fall rise} $rf] : $rf}]
        if {[dict exists $latencies $pin $from $rf]} {
          dict set figures $arc $rf [dict get $latencies $pin $from $rf $delay]
        }
        continue
      }
      set delay [expr {[string match hold_* $type] ? "min" : "max"}]
      set port [get_ports $pin]
      if {[regexp {^(rising|falling)_edge$} $type -> edge]} {
        if {$output_delay eq ""} {
          continue
        }
        set clocks [dict get $port_clocks $related]
        set from [expr {$pin in $shared ? [list -[string map {rising rise falling fall} $edge]_from $clocks] : {}}]
        set ends [find_timing_paths {*}$from -${rf}_to $port -path_delay $output_delay]
        if {[llength $ends]} {
          # from the launching edge, the falling edge of tck for tdo
          set end [lindex $ends 0]
          set clock [get_property $end startpoint_clock]
          set scale [expr {[get_property $clock period] / [$clock period]}]
          set launch [expr {[$clock time [string map {rising rise falling fall} $edge]] * $scale}]
          dict set figures $arc $rf [expr {[get_property [lindex [get_property $end points] end] arrival] - $launch}]
        }
        continue
      }
      if {$pin ni $shared} {
        set slack [get_property $port slack_${delay}_$rf]
      } else {
        set edge [expr {[string match *falling $type] ? "fall" : "rise"}]
        set clocks [dict get $port_clocks $related]
        set ends [find_timing_paths -${rf}_from $port -${edge}_to $clocks -path_delay $delay]
        set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
      }
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict set figures $arc $rf [expr {-$slack}]
      }
    }
  }
  return $figures
}

set derated [arc_figures $arcs $shared $port_clocks $delay]
unset_timing_derate
set plain [arc_figures $arcs $shared $port_clocks ""]

# The writer adds the driver's delay for the chip's load to the arrival at the
# pin, but leaves out the charge of that load through the block's own wire
# from the output buffer (6 ps at lkp2_data[95]). Each clock-to-output table
# is therefore moved to the flat arrival at the load of the constraints, which
# the chip sees on top of the pin's own capacitance.
set loads {}
set constraints [open $out/func.sdc]
while {[gets $constraints line] >= 0} {
  if {[regexp {^set_load -pin_load ([0-9.eE+-]+) \[get_ports \{([^\}]+)\}\]} $line -> load port]} {
    dict set loads $port $load
  }
}
close $constraints

proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 1}]
  set i 0
  while {$i < $last - 1 && $x > [lindex $axis $i+1]} {
    incr i
  }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set lines {}
set missing {}
set largest 0.0
set rf_of_table {cellrise rise cellfall fall riseconstraint rise fallconstraint fall}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> capacitance]} {
  } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> axis]} {
    set axis [lmap value [split $axis ,] {string trim $value}]
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set sense ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_sense\s*:\s*([a-z_]+)} $line -> sense]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type]} {
  } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint|transition)\(} $line -> first second]} {
    set table $first$second
    set axis {}
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail] && [dict exists $rf_of_table $table]} {
    set arc [list $pin $related $type $sense]
    set rf [dict get $rf_of_table $table]
    set values [split $values ,]
    set output [regexp {^(rising|falling)_edge$} $type]
    if {![dict exists $derated $arc $rf] || (!$output && ![dict exists $plain $arc $rf])
        || ($output && ![dict exists $loads $pin])} {
      lappend missing "$pin $type $rf"
    } else {
      if {$output && [llength $values] > 1} {
        set written [interpolate $axis $values [expr {$capacitance + [dict get $loads $pin]}]]
      } elseif {$output} {
        set written [lindex $values 0]
      } else {
        set written [dict get $plain $arc $rf]
      }
      set shift [expr {[dict get $derated $arc $rf] - $written}]
      set largest [expr {max($largest, abs($shift))}]
      set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
    }
  }
  lappend lines $line
}
if {[llength $missing]} {
  puts "views_model: no flat figure for [llength $missing] tables, first [lrange $missing 0 4]"
  exit 1
}
set text [join $lines \n]
puts [format "views_model: %d arcs derated, largest shift %.1f ps" [llength $arcs] $largest]

# The model's area is the sum of its cells. The chip's synthesis and floorplan
# need the footprint, so the area is set to that of the die, and the line gets
# the semicolon that the writer leaves off.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.4f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {[regsub {(\n\s*cell\s*\(\s*"?mgc"?\s*\)\s*\{\s*\n\s*area\s*:\s*)[0-9.eE+-]+[ \t]*;?} $text "\\1$area;" text] != 1} {
  puts "views_model: no area line under cell mgc in $name.lib"
  exit 1
}

# The supply ports come out as plain input pins. They are left to the LEF and
# the chip's power connection, as in the netlist.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set pattern [format {\n\s*pin\("%s"\)\s*\{[^{}]*\}} [$bterm getName]]
  if {[regsub $pattern $text "" text] != 1} {
    puts "views_model: no pin [$bterm getName] in $name.lib"
    exit 1
  }
}
set file [open $out/$name.lib w]
puts -nonewline $file $text
close $file
puts "views_model: $name.lib written, area $area um2"
