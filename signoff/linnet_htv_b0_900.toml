# B0 at the 900 MHz grade, on the same database as linnet_htv_b0
include = ["signoff/linnet_htv_900.limits.toml", "flow/linnet_htv_power_sources.toml", "signoff/linnet_htv_common.toml"]
design = "build/b0/design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/linnet_htv/b0/1_2_yosys.v"
odb = "build/orfs/results/asap7/linnet_htv/b0/6_final.odb"
gds = "build/orfs/results/asap7/linnet_htv/b0/6_final.gds"

# The ECO may add cells and swap the arbiter's logic, but nothing else of
# A0 moves. The arbiter's old cells are removed and its new age flops join
# the clock tree, so both are excepted by the arbiter's instance name.
[frozen]
start = "build/orfs/results/asap7/linnet_htv/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_page_cache.u_bank_arbiter/*"]
reason = "the B0 change is confined to the bank arbiter, and the clock tree, macros and every other cell stay where A0 put them"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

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
