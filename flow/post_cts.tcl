# Tree structure and SRAM clock pins, then timing repair with port budgets from the built tree

# branch buffers, leaves and shift chains
source $::env(HTV_FLOW_DIR)/clock_tree.tcl

# SRAM clock pins back on the tree
source $::env(HTV_FLOW_DIR)/sram_clocks.tcl

# scan hops within clock leaves where they can be
source $::env(HTV_FLOW_DIR)/scan_reorder.tcl

# port budgets from the built tree
read_sdc $::env(HTV_SDC)
estimate_parasitics -placement

# The reorder leaves long shift hops and moved scan outputs, so slews are fixed again before timing.
repair_design_helper
repair_timing_helper
detailed_placement
global_connect

# Hold buffers at the macros: buffers added by the hold repair that drive an SRAM input
set hold_buffers 0
set macro_hold_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr hold_buffers
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      incr macro_hold_buffers
      break
    }
  }
}
puts "Hold buffers: $hold_buffers, of which $macro_hold_buffers drive an SRAM input"

# clock cells in LVT
source $::env(HTV_FLOW_DIR)/clock_lvt.tcl

# every register and macro clock pin on a leaf
htv_check_leaves
