# A0 sign-off configuration of the flat block
include = "signoff/linnet_htv.limits.toml"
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
