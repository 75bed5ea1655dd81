# Global routing layers and capacity

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
# Over the macros M6 is the only horizontal layer, and its supply straps already count as
# blockages there, so it takes a smaller derate than the layers below.
set_global_routing_layer_adjustment M6-M7 0.11

# Wire capacitance of M6 and M7 for the stage's estimate
# The platform's table gives M6 0.176 and M7 0.147 fF/um. A fit of the extracted capacitance of run
# keep-route to each net's routed length by layer gives 0.19 to 0.20 on M6 and about 0.17 on M7,
# while the lower layers lie within about 10% of the table, mostly below it. That bias used half of
# the slew margin on long M6 nets, and one of them left the repair at 237 ps and extracted at
# 327 ps. The resistance stays as the platform has it.
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.196
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.167

# The router drops one non-default rule of a clock net for every 15 further iterations while any
# overflow is left, which took over 40 minutes on the 60 edges at the inner corner. The rules
# (double spacing on the tree's upper nets) are taken off at the start instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Cleared the non-default rule of $cleared clock nets"

# The stage routes the nets changed by its repairs with "global_route -end_incremental", without
# -allow_congestion, and stops (GRT-0232) on the overflow that the full route had left for the
# detailed router. Those calls get the flag here.
if {[info commands ::htv_global_route] eq ""} {
  rename ::global_route ::htv_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::htv_global_route {*}$args]
  }
}
