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

# Setup is the time before the capturing edge at the clock port by which the
# input must arrive. Clock-to-output is the arrival at the output from the
# clock's rising edge at the clock port, half a period later for tdo, which
# changes on the falling edge of tck.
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
  return [list clock_to_output [get_name [get_property $end startpoint_clock]] [get_property $last arrival]]
}

# with the OCV derates of the constraints, as the block is signed off
set derated {}
foreach {interface names} $ports {
  foreach name $names {
    dict set derated $name [figure [get_ports $name]]
  }
}

# without derates, as write_timing_model makes the model
unset_timing_derate
set report [open $::env(FIGURES) w]
set untimed {}
foreach {interface names} $ports {
  foreach name $names {
    set plain [figure [get_ports $name]]
    if {![llength $plain]} {
      lappend untimed $name
      continue
    }
    lassign $plain kind clock value
    puts $report [list $interface $name $kind $clock [format %.2f $value] \
      [format %.2f [lindex [dict get $derated $name] 2]]]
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
