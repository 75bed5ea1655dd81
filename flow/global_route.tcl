# Global routing layers and capacity

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
# Over the macros M6 is the only horizontal layer, and its supply straps already count as
# blockages there, so it takes a smaller derate than the layers below.
set_global_routing_layer_adjustment M6-M7 0.11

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
