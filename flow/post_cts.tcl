# Timing repair after the tree, with port budgets from the built tree

set ::clock_tree_built 1
read_sdc $::env(HTV_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
