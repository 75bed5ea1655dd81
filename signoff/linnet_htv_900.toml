# A0 at the 900 MHz grade, on the same database as linnet_htv
include = ["signoff/linnet_htv_900.limits.toml", "flow/linnet_htv_power_sources.toml", "signoff/linnet_htv_common.toml"]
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
vars = { HTV_CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/linnet_htv_shift.sdc"]
vars = { HTV_CORE_PERIOD = "1111" }

# The bench takes the first +period_ns it is given, so the workload runs at the grade's period
# ahead of the released period that the command appends.
[power]
workload = "test=workload +period_ns=1.111"
