# Linnet-HTV 900 MHz speed grade: the block's limits with the core clock at 900 MHz.
# Shared by the A0 and B0 configurations of the grade. Every other limit is the
# 800 MHz specification's.

kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated full-rate macro power for the static drop analysis, scaled from
# 800 to 900 MHz (5, 3 and 1.5 mW times 9/8)
[power]
macro_mw.fakeram7_256x256 = 5.625
macro_mw.fakeram_256x128 = 3.375
macro_mw.fakeregfile_128x64 = 1.6875

[timing]
max_delay_ns = 1.111

# clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets, functional mode

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "preq_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pret_*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# throughput on hits: the 800 MHz bound in cycles (2.3 GB/s there, 2.59 GB/s at 900 MHz)
[[goal]]
figure = "bench_block_cycles"
max = 1424

# hit verdict at most 6 cycles after the lane's final round
[[goal]]
figure = "bench_verdict_latency"
max = 6

# outline frozen at RTL freeze: the bounding box of the L, 342.36 um x 318.60 um
[[goal]]
figure = "die_area_um2"
max = 109076
