# The channel density screens have done their work once the cells are spread. The legalizer
# treats every placement blockage as full, so they are removed before it runs.

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# scan chains, now that the flops have their places
source $::env(HTV_FLOW_DIR)/scan_stitch.tcl
