# Layer capacities for global routing
# M6 and M7 carry the long east-west buses and the grid, whose straps already
# come off their capacity, and no cell pin sits on them, so they keep more of
# their tracks than the layers that give the cells' pins their access.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
