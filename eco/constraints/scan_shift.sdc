# edec B0, scan shift mode, in ps and fF
# Written by eco/constraints/b0_sdc.tcl from constraints/scan_shift.sdc, which stays A0's; edit that, not this file.

# One shift clock drives both clock ports
create_clock -name scan_clk -period 10000 [get_ports {clk ahb_hclk}]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift mode holds scan enable on, and test mode bypasses the reset synchronizer so that rst_n resets the core directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n released while it shifts. Through the bypass, rst_n would otherwise reach the synchronous
# reset of every core flop within one cycle, a path that no shift pattern uses.
set_case_analysis 1 [get_ports rst_n]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 110 [current_design]
set_max_transition 150 -clock_path [all_clocks]

# On-chip variation, with twice the margin on the macros, whose Liberty is typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeram7_64x28 */fakeregfile_64x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Every port gets the tester's half of the shift period
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 5000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 5000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
