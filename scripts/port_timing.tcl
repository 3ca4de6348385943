set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

foreach file $::env(LEF_FILES) {
  read_lef $file
}
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $views/mgc.v
link_design mgc
read_spef $views/mgc_$corner.spef
read_sdc $views/func.sdc

# ports of each interface that the func mode times
set ports {
  request {req_tdata[0] req_tdata[511] req_tlast req_tvalid req_tready}
  egress {egr_tready egr_tdata[0] egr_tdata[511] egr_tlast egr_tvalid}
  lookup {lkp0_ready lkp3_ready lkp0_data[0] lkp2_data[95] lkp3_valid}
  response {rsp0_data[0] rsp1_tag[10] rsp2_length[15] rsp3_valid rsp0_credit rsp3_credit}
  apb {paddr[0] pwdata[0] psel pwrite prdata[0] prdata[31] pready pslverr irq}
  tap {tms tdi tdo}
}

# The chip applies the clock uncertainty to the model itself, so it is left
# out of both figures here.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Setup is the time before the capturing edge at the clock port by which the
# input must arrive, and hold the time after the edge for which it must stay.
# Clock-to-output is the latest and the earliest arrival at the output from
# the clock's rising edge at the clock port, half a period later for tdo,
# which changes on the falling edge of tck.
proc figure {port} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max]
    if {![llength $ends]} {
      return {}
    }
    set end [lindex $ends 0]
    set start [lindex [get_property $end points] 0]
    set period [get_property [get_property $end endpoint_clock] period]
    return [list setup [get_name [get_property $end endpoint_clock]] \
      [expr {$period - [get_property $start arrival] - [get_property $end slack]}]]
  }
  set ends [find_timing_paths -to $port -path_delay max]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set last [lindex [get_property $end points] end]
  return [list clock_to_output_max [get_name [get_property $end startpoint_clock]] [get_property $last arrival]]
}

# The figures keep the OCV derates of the constraints, as the block is signed
# off. The budgets refer to register clock pins, whose derated latency and
# common path credit would count into a figure, so each port is timed from or
# to the edge at its clock port alone, as the model is timed in the chip.
set report [open $::env(FIGURES) w]
set untimed {}
foreach {interface names} $ports {
  foreach name $names {
    set port [get_ports $name]
    set budgeted [figure $port]
    if {![llength $budgeted]} {
      lappend untimed $name
      continue
    }
    lassign $budgeted kind clock
    if {$kind eq "setup"} {
      unset_input_delay $port
      set_input_delay 0 -clock [get_clocks $clock] $port
    } else {
      unset_output_delay $port
      set_output_delay 0 -clock [get_clocks $clock] $port
    }
    lassign [figure $port] kind clock value
    puts $report [list $interface $name $kind $clock [format %.2f $value]]

    if {$kind eq "setup"} {
      set ends [find_timing_paths -from $port -path_delay min]
    } else {
      set ends [find_timing_paths -to $port -path_delay min]
    }
    if {![llength $ends]} {
      lappend untimed $name
      continue
    }
    set end [lindex $ends 0]
    if {$kind eq "setup"} {
      set start [lindex [get_property $end points] 0]
      puts $report [list $interface $name hold $clock \
        [format %.2f [expr {[get_property $start arrival] - [get_property $end slack]}]]]
    } else {
      set last [lindex [get_property $end points] end]
      puts $report [list $interface $name clock_to_output_min $clock [format %.2f [get_property $last arrival]]]
    }
  }
}
foreach port [get_ports *] {
  puts $report [list port [get_name $port] [get_property $port direction]]
}
foreach clock [all_clocks] {
  puts $report [list clock [get_name $clock] [get_property $clock period]]
}
close $report

# The other modes' constraints must read alone as well, each in a mode of its own.
foreach mode {shift capture bist} {
  set_mode $mode
  read_sdc $views/$mode.sdc
  puts "port_timing: $mode.sdc read, [llength [all_clocks]] clocks"
}

if {[llength $untimed]} {
  puts "port_timing: no timed path in func mode from or to $untimed"
  exit 1
}
