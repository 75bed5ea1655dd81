# Global routing layers and capacity

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
# Over the macros M6 is the only horizontal layer, and its supply straps already count as
# blockages there, so it takes a smaller derate than the layers below.
set_global_routing_layer_adjustment M6-M7 0.15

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
