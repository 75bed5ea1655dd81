# L outline keep-outs and scan flops

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {round($::env(HTV_NOTCH_X) * $dbu)}]
set notch_y [expr {round($::env(HTV_NOTCH_Y) * $dbu)}]

# The die is the L polygon, but the placer, the grid and the routers work on its bounding box.
# A hard blockage and an obstruction on every metal keep them all out of the page DMA's notch.
odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
  }
}

source $::env(HTV_FLOW_DIR)/scan_swap.tcl

# bank arbiter nets for the B0 ECO
source $::env(HTV_FLOW_DIR)/arbiter_nets.tcl
