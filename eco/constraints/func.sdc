# edec B0, functional mode, in ps and fF
# Written by eco/constraints/b0_sdc.tcl from constraints/func.sdc, which stays A0's; edit that, not this file.

# Clocks
create_clock -name core_clk -period 1176 [get_ports clk]
create_clock -name fabric_clk -period 2500 [get_ports ahb_hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan shift and the reset synchronizer bypass are off in mission mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Bitstream port
set inputs [get_ports {bs_valid bs_last bs_data*}]
set_input_delay {*}$core -max 588 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 588 [get_ports bs_ready]
set_output_delay {*}$core -min 0 [get_ports bs_ready]

# Syntax element and coefficient group ports
set inputs [get_ports {se_ready cg_ready}]
set outputs [get_ports {se_valid se_data* cg_valid cg_data*}]
set_input_delay {*}$core -max 765 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 765 $outputs
set_output_delay {*}$core -min 0 $outputs

# AHB-Lite slave, its reset and the interrupt
set inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$fabric -max 1000 $inputs
set_input_delay {*}$fabric -min 0 $inputs
set_output_delay {*}$fabric -max 1000 $outputs
set_output_delay {*}$fabric -min 0 $outputs

# Scan ports on their chain's clock: chains 0 to 14 on the core clock, chain 15 on the fabric clock
set inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 588 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 588 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$fabric -max 588 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 588 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Asynchronous core reset
# rst_n reaches only the first flop of the reset synchronizer, which samples both of its edges, and no port or
# core flop sees it directly. Its input delay only names a clock, and one core period bounds the wire to that
# flop, so that the synchronizer keeps its whole second cycle to resolve. From the synchronizer on, the port and
# core resets are ordinary core_clk paths and carry no exception.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
# rst_n may change at any point of the cycle and is synchronized, so its path has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# Crossings between the core and fabric clocks
# Configuration and status cross as held data qualified by a synchronized toggle, and the reset states through
# two-flop synchronizers. The data must settle within one core period, before the toggle can be seen.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
