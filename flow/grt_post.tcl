# End of the global route stage: slew repair once more, clock cells back to LVT, guides again
#
# The stage repairs slews and loads first and timing after, and the timing repair removes buffers on
# critical paths without repairing slews again. In run quiescent-a0 it removed 52, among them the
# repeaters between the fill engine's write data and banks 2 and 3 (place11113 and place11145 of
# nets net11113 and net11145), which left BUFx3 drivers with about 250 um of wire, two SRAM pins and
# two buffers. After the detailed route those nets read up to 513 ps of slew at SS (the limit is
# 320 ps), beyond what the threshold swaps after the clock ECO can mend. The repair runs again here,
# on the global routes and with the stage's margins, and the changed nets are routed incrementally.
# The stage writes the router's guides before this hook, so they are written again.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "After the second slew repair: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

source $::env(HTV_FLOW_DIR)/clock_lvt.tcl
write_guides $::env(RESULTS_DIR)/route.guide
