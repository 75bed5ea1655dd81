# A0 sign-off configuration of the flat block
include = ["signoff/linnet_htv.limits.toml", "flow/linnet_htv_power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/linnet_htv/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/linnet_htv/base/6_final.odb"
gds = "build/orfs/results/asap7/linnet_htv/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/linnet_htv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/linnet_htv_shift.sdc"]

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

# scan data is static in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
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
