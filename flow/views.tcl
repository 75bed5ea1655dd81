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
# The model is of the functional mode as sign-off reads it, with scan_en and test_mode held low.
unset -nocomplain ::env(HTV_FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HTV_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set views $::env(HTV_VIEWS_DIR)
set fixup [file dirname $::env(HTV_FLOW_DIR)]/scripts/view_fixup.py
file mkdir $views

# supply terminals
# The fixup takes exactly one power and one ground name, so a second supply stops the step.
set block [ord::get_db_block]
set power {}
set ground {}
foreach bterm [$block getBTerms] {
  switch [$bterm getSigType] {
    POWER { lappend power [$bterm getName] }
    GROUND { lappend ground [$bterm getName] }
  }
}

# The model writer lists the supplies as plain input pins. The fixup makes them pg_pins and
# takes the voltage_map from the platform libraries of this corner.
write_timing_model -scene $corner $views/linnet_htv_$corner.lib
exec python3 $fixup liberty $views/linnet_htv_$corner.lib --power {*}$power --ground {*}$ground \
  --libraries {*}$::env([string toupper $corner]_LIB_FILES) >@ stdout 2>@ stderr

# The bloated abstract obstructs the bounding box on every layer, notch included, and the tech
# LEF has no OVERLAP layer. The fixup clips every obstruction to the L of the die polygon.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/linnet_htv.lef
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [$point getX] [$point getY]
  }
  exec python3 $fixup lef $views/linnet_htv.lef --dbu [$block getDbUnitsPerMicron] --outline {*}$outline \
    >@ stdout 2>@ stderr
}
