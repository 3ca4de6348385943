foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(DATABASE)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "database $::env(DATABASE)"
puts $report "constraints $::env(MODE_SDC)"
puts $report [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $report [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps %.1f" [sta::worst_slack -min]]

# Group failing endpoints by the unit that holds the endpoint register, so each
# RTL owner sees the paths that end in his unit.
# The launch point is the first register output or data port on the path, after
# the clock network.
proc launch_point {path_end} {
  foreach pin [lreverse [[$path_end path] pins]] {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      if {[lsearch -exact {clk pclk tck} $name] < 0} {
        return $name
      }
    } elseif {[regexp {/(QN?|rd_out\[[0-9]+\]|rdata_out\[[0-9]+\])$} $name]} {
      return $name
    }
  }
  return "?"
}

proc unit_of {name} {
  regsub -all {\\} $name {} name
  set parts [split $name "./"]
  if {[llength $parts] < 2} {
    return "(port)"
  }
  if {[llength $parts] == 2 && [string match _* [lindex $parts 0]]} {
    return "(unnamed)"
  }
  set unit [lindex $parts 0]
  if {[string match gen_* $unit]} {
    regsub {\[[0-9]+\]$} $unit {[*]} unit
    set unit "$unit.[lindex $parts 1]"
  }
  return $unit
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set units {}
foreach path_end $ends {
  set slack [sta::time_sta_ui [$path_end slack]]
  set unit [unit_of [get_full_name [$path_end pin]]]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0 0.0 $path_end]
  }
  lassign [dict get $units $unit] count total worst worst_end
  incr count
  set total [expr {$total + $slack}]
  if {$slack < $worst} {
    set worst $slack
    set worst_end $path_end
  }
  dict set units $unit [list $count $total $worst $worst_end]
}

puts $report "\nfailing endpoints by unit"
puts $report [format "%-28s %9s %10s %12s  %s" unit endpoints worst_ps tns_ps "worst startpoint -> endpoint"]
set order [lsort -real -index 1 [lmap {unit value} $units {list $unit [lindex $value 2]}]]
foreach entry $order {
  set unit [lindex $entry 0]
  lassign [dict get $units $unit] count total worst worst_end
  puts $report [format "%-28s %9d %10.1f %12.1f  %s -> %s" $unit $count $worst $total \
    [launch_point $worst_end] [get_full_name [$worst_end pin]]]
}
close $report

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(REPORT).paths
