# The trunk was fixed only for the tree builder, and the balance resizes taps.
foreach buffer $::clock_trunk_buffers {
  $buffer setPlacementStatus PLACED
}

# leaf buffers, raised macro gates and tap balance
source [file join [file dirname [info script]] clock_leaves.tcl]
detailed_placement

# Port budgets count from the registers' mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(MGC_FLOW_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]
balance_clocks "after the tree" {estimate_parasitics -placement}
balance_leaves "after the tree" {estimate_parasitics -placement}
balance_clocks "after the leaf balance" {estimate_parasitics -placement}

# The balance moves the registers' mean arrival, which the port budgets count from.
source $::env(MGC_FLOW_SDC)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
