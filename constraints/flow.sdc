set sdc_mode flow
set clk_period 888

# The flow reads this file once as a copy in its results folder, so it finds
# the common files through MGC_CONSTRAINTS when the flow's configuration sets it.
if {[info exists ::env(MGC_CONSTRAINTS)]} {
  set constraints_dir $::env(MGC_CONSTRAINTS)
} else {
  set constraints_dir [file dirname [info script]]
}
source $constraints_dir/mgc_clocks.tcl

# Test mode, bist mode and the scan enable have no case analysis here, so that
# placement and repair see the paths of every mode, shift hold included.

source $constraints_dir/mgc_ports.tcl
source $constraints_dir/mgc_crossings.tcl
