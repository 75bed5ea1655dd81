# Setup repair on the legal placement, before the clock tree

# The detailed placement step loads no dont-use list, and without one the repair turns flops into SLVT.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -repair_tns $::env(HTV_PLACE_TNS_PERCENT) -max_utilization 70
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max -digits 1

# supplies of the cells added since the floorplan
global_connect
