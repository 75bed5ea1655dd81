# What every Linnet-HTV configuration shares: macro models, inserted scan ports, port environment,
# crossings and the frozen outline

[[macro]]
name = "fakeram7_256x256"
model = ["model/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/sram/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# scan data is not timed through SI in the functional mode: 40% of each clock's period, as in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clocks, resets and test_mode in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan shift: 40% of the 10 ns period at every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_enable", "u_config_shadow.cfg_enable", "u_config_shadow.core_quiescent", "reset_stage[3]", "u_ring_node.snapshot_request", "u_counters.snapshot_acknowledge"]
reason = "single control bits between clk and ring_clk through two-flop synchronizers: enable, the idle and in-reset reports, and the snapshot request and acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_word[*].g_config.value", "u_ring_node.ring_block_count"]
to = ["u_config_shadow.cfg_level_base", "u_config_shadow.cfg_levels", "u_config_shadow.cfg_root", "u_config_shadow.cfg_salt", "u_config_shadow.cfg_block_count"]
reason = "the ring locks root, salt and geometry while enabled, and the shadow loads them one synchronized edge after enable rises"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
to = ["u_ring_node.counter_copy"]
reason = "the snapshot is held from capture until the next request, and the ring copies it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "rst_n asserts asynchronously and releases through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
modes = ["func"]
reason = "ring_rst_n asserts asynchronously and releases through the ring reset synchronizer"

# frozen outline: the L's bounding box (the notch is measured by the floorplan check)
[[goal]]
figure = "die_area_um2"
max = 109076

[[goal]]
figure = "die_width_um"
max = 342.36

[[goal]]
figure = "die_height_um"
max = 318.6
