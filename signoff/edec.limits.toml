# edec, A0: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2                # static drop per rail

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x28 = 1.5, fakeregfile_64x64 = 1.5, fakeram7_256x32 = 1.5, fakeregfile_128x64 = 1.5 }

[timing]
max_slew_ns = 0.150            # data-net transition

# uncertainty in every mode: hold 5 ps, setup 35 ps
[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5                # 400 MHz, asynchronous to core_clk

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0               # 100 MHz shift

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# bitstream port from the stream DMA: 50% of the period outside
[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# reconstruction ports: 65% of the period outside
[[timing.port]]
name = ["se_*", "cg_*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

# AHB-Lite slave, its reset and the interrupt, on the fabric clock
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports in mission mode, on their chain's clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# scan shift, every port: the tester's half of the shift period
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# throughput on the workload: one cycle per context-coded or terminating bin,
# ceil(run / BYPASS_LANES) per bypass run, plus each slice's fixed start and drain
[[goal]]
figure = "bin_rate"
value = "bench_ideal_cycles / bench_cycles"
min = 1.0

# outline fixed at RTL freeze: 53% utilization at 1.5:1 gives a core of
# 183.168 x 122.580 um, and the die of 187.488 x 126.900 um around it
[[goal]]
figure = "die_area_um2"
max = 23800
