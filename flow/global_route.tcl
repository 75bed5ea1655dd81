# Global routing layers and capacity

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
# Over the macros M6 is the only horizontal layer, and its supply straps already count as
# blockages there, so it takes a smaller derate than the layers below.
set_global_routing_layer_adjustment M6-M7 0.15
