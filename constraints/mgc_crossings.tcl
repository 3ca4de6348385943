# asynchronous resets
# rst_n and presetn enter through two-flop synchronizers and trst_n clears the
# tap directly, so each is bounded to one core period and has no hold check.
# In the test modes rst_n and presetn are held constant (shift.sdc, capture.sdc).
if {$sdc_mode in {shift capture}} {
  set async_resets [get_ports trst_n]
} else {
  set async_resets [get_ports {rst_n presetn trst_n}]
}
set_max_delay 888 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# core and apb clocks
if {$sdc_mode ne "shift"} {
  # The apb request toggle crosses through mgc_sync while address and data are
  # held, so these paths are bounded to one core period with no hold check.
  set_max_delay 888 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  # acknowledge toggle and held read data on the way back, bounded the same way
  set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

# test clock
# Test mode and bist mode are static while in use and the bist start toggle
# passes through mgc_sync, so these are bounded to one core period with no hold check.
set_max_delay 888 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# bist done and fail bits through the tap's own synchronizers
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# Test mode selects the apb side resets. Every sign-off mode holds it by case
# analysis, so only the flow's constraints see this static bit reach pclk flops.
if {$sdc_mode eq "flow"} {
  set_max_delay 888 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks pclk]
}
