# A0 sign-off configuration of the flat block
include = ["signoff/linnet_htv.limits.toml", "flow/linnet_htv_power_sources.toml", "signoff/linnet_htv_common.toml"]
design = "design.json"
patience = 4

# stage = "3_place" or "4_cts" reads an earlier database while the flow runs on
[vars]
stage = "6_final"

[files]
synth = "build/orfs/results/asap7/linnet_htv/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/linnet_htv/base/$stage.odb"
gds = "build/orfs/results/asap7/linnet_htv/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/linnet_htv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/linnet_htv_shift.sdc"]
