set sdc_mode func
set clk_period 888
set constraints_dir [file dirname [info script]]
source $constraints_dir/mgc_clocks.tcl

# Traffic runs with the tap in IDCODE or BYPASS. The mode flops have only a QN
# output, so QN at 1 holds test mode and bist mode at 0.
set_case_analysis 1 [get_pins {u_tap.test_mode*/QN}]
set_case_analysis 1 [get_pins {u_tap.bist_mode*/QN}]
# scan flops take their functional input
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/mgc_ports.tcl
source $constraints_dir/mgc_crossings.tcl
