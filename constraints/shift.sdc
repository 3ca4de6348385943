set sdc_mode shift
set clk_period 10000
set constraints_dir [file dirname [info script]]
source $constraints_dir/mgc_clocks.tcl

# The tap holds SCAN through the whole test. QN at 0 is test mode 1.
set_case_analysis 0 [get_pins {u_tap.test_mode*/QN}]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/mgc_ports.tcl
source $constraints_dir/mgc_crossings.tcl
