# Layer capacities for global routing
# M5 to M7 carry the long buses and the grid, whose straps already come off
# their capacity, and no cell pin sits on them, so they keep more of their
# tracks than M2 to M4, which give the cells' pins their access.
set_global_routing_layer_adjustment M2-M4 0.22
set_global_routing_layer_adjustment M5-M7 0.10
