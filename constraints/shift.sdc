set sdc_mode shift
set clk_period 10000
set constraints_dir [file dirname [info script]]
source $constraints_dir/mgc_clocks.tcl

# The tap holds SCAN through the whole test. QN at 0 is test mode 1.
set_case_analysis 0 [get_pins {u_tap.test_mode*/QN}]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# In test mode each reset port replaces its synchronized reset and fans out
# to every register of its domain. The tester holds both inactive through shift
# and capture, and applies a reset only between patterns.
set_case_analysis 1 [get_ports {rst_n presetn}]

source $constraints_dir/mgc_ports.tcl
source $constraints_dir/mgc_crossings.tcl
