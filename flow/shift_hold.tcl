# Hold repair in the shift mode, on the balanced clock tree database
#
# The tree stage and the repair after the balance work with the functional constraints only.
# There the reset pins have no hold requirement, but in the shift mode test_mode passes rst_n and
# ring_rst_n straight to the registers and their removal checks count. This repair runs after the
# balance, which moves the reset synchronizers' leaves: run before it, it left a removal miss of
# 7.0 ps at FF in the first routed trial at 1111 ps. The shift hops also get a margin here for the
# extracted clock wires of the routed layout.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# clock wires as the tree stage estimated them (pre_cts.tcl)
set_wire_rc -clock -layer M5
read_sdc $::env(HTV_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The port budgets count from the built tree's mean arrival, so the constraints are read again
# once the tree is timed.
set ::clock_tree_built 1
read_sdc $::env(HTV_SHIFT_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# before
report_worst_slack -min -digits 1
report_check_types -min_delay -recovery -removal -violators
set before [llength [[ord::get_db_block] getInsts]]

repair_timing -hold -hold_margin $::env(HTV_SHIFT_HOLD_MARGIN) -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# after
report_worst_slack -min -digits 1
report_check_types -min_delay -recovery -removal -violators
puts "Shift hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"

write_db $::env(RESULTS_DIR)/4_cts.odb
