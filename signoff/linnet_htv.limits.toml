# Linnet-HTV block limits, from the block implementation specification.
# Shared by the A0 configuration (linnet_htv) and the B0 ECO (linnet_htv_b0).

kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated full-rate macro power for the static drop analysis
[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 1.25

# clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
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

# throughput on hits: 2.3 GB/s at 800 MHz is at most 1424.7 cycles per 4 KB block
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
