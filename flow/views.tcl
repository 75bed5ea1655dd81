# Hand-off views of one corner: Liberty timing model and abstract LEF
# Run once for each corner, in a session of its own, because with both corners loaded the fast
# model gets the slow clock-to-output delays.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model counts the driving cell of the clock port into every arc, so it is left out here.
set ::env(HTV_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(HTV_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set views $::env(HTV_VIEWS_DIR)
file mkdir $views
write_timing_model -scene $corner $views/linnet_htv_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/linnet_htv.lef
}
