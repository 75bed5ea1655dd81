# Database side of the hand-off view check, one corner a session, read by scripts/check_views.py

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTV_VIEWS_DB)
read_spef $::env(HTV_VIEWS_SPEF)

# same clock setup as flow/views.tcl, so the mean arrival is the one the models were written against
set ::env(HTV_VIEW) 1
# The model is of the functional mode as sign-off reads it, with scan_en and test_mode held low.
unset -nocomplain ::env(HTV_FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HTV_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(HTV_VIEWS_CHECK)
set dump [open $::env(HTV_VIEWS_CHECK)/database_$corner.txt w]
puts $dump "corner $corner"
puts $dump "database $::env(HTV_VIEWS_DB)"
foreach name {HTV_VIEW HTV_FLOW_SCAN_FREE} {
  if {[info exists ::env($name)]} {
    puts $dump "env $name"
  }
}

# clocks
foreach clock [all_clocks] {
  set name [get_property $clock name]
  puts $dump "period $name [get_property $clock period]"
  puts $dump "mean_arrival $name [mean_clock_arrival $name]"
}

# outline and terminals
set block [ord::get_db_block]
puts $dump "block [$block getName]"
puts $dump "dbu [$block getDbUnitsPerMicron]"
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [$point getX] [$point getY]
}
puts $dump "die $outline"
foreach bterm [$block getBTerms] {
  puts $dump "bterm [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $dump "shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
puts $dump "end"
close $dump
