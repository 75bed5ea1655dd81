# B0 sign-off configuration: the arbiter ECO on the routed A0 database
include = "signoff/linnet_htv.limits.toml"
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
