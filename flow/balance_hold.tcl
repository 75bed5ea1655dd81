# Hold repair after the clock balance, on the balanced tree database
#
# The balance moves whole families by up to 40 ps and re-feeds leaves after the tree stage's own
# repair, so hold between families and between neighbouring leaves has to be repaired again. The
# global route stage's repair took about a minute for each hundred of those endpoints on its own
# estimate (1,023 in the first run of the family balance), while the same repair on placement wires
# takes a few minutes for thousands, so it is done here and the global route stage repairs what is left.
# It keeps 30 ps of setup slack on the placement wires. With none kept, the global route stage's
# setup repair ended at -28.4 ps, against +0.06 ps without this repair.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# clock wires as the tree stage estimated them (pre_cts.tcl)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(HTV_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# before
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set before [llength [[ord::get_db_block] getInsts]]

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 30 -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(HTV_FLOW_DIR)/clock_lvt.tcl

# after
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
puts "Hold repair after the balance added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"

write_db $::env(RESULTS_DIR)/4_cts.odb
