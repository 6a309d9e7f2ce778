# Routing capacity at global routing
# The placer keeps the floorplan's layer adjustments. Global routing gets
# more of Metal2 and Metal3, because the wires between the streets all pass
# the few channels and strips between the macros.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35

# Grid for routing
# The placer plans its routes against the floorplan's grid, with stacks as
# wide as the straps, and so keeps a reserve of the tracks running north and
# south. Built with those narrow stacks from the floorplan on, the grid
# changed what the placer saw, and it moved the RS encoder beside interleaver
# bank 0, where its wires overflowed more than before. The grid is therefore
# built again here, with the same straps, before the first global route.
set ::routing_grid 1
pdngen -ripup
source [file join [file dirname [info script]] pdn.tcl]
pdngen

# Repair buffers of the APB strip stay in it
source [file join [file dirname [info script]] apb_strip.tcl]
