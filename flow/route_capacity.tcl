# Routing capacity at global routing
# The placer keeps the floorplan's layer adjustments. Global routing gets
# more of Metal2 and Metal3, because the wires between the streets all pass
# the few channels and strips between the macros.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35

# Grid for routing
# The placer plans its routes against the floorplan's grid, whose via stacks
# are as wide as the straps, and so keeps a reserve of the tracks running
# north and south. Built with two-cut stacks from the floorplan on, the grid
# changed what the placer saw, and it moved the RS encoder beside interleaver
# bank 0, where its wires overflowed more than before. The grid is therefore
# built again here, with the same straps, before the first global route. The
# ECOs on routed databases source this file too, and find the grid built.
proc rail_stack_columns {} {
  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] eq "Metal1"} {
        return [[$via getViaParams] getNumCutCols]
      }
    }
  }
  error "no via stack from Metal1 on VDD"
}

if {[rail_stack_columns] > 2} {
  set ::routing_grid 1
  pdngen -ripup
  source [file join [file dirname [info script]] pdn.tcl]
  pdngen
  check_power_grid -net VDD
  check_power_grid -net VSS
  puts "grid: built again with [rail_stack_columns]-cut stacks for routing"
}

# Repair buffers of the APB strip stay in it
source [file join [file dirname [info script]] apb_strip.tcl]
