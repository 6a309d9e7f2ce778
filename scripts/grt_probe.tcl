# Global route alone on a saved database, with no repair after it
# DB: database after the clock tree; OUT: folder for the congestion report;
# GRID: "stock" keeps the database's grid, "routing" builds the grid for
# routing (flow/pdn.tcl with ::routing_grid), or a grid script of one's own;
# EXTRA: Tcl run after the flow's capacity settings
set flow [file join [file dirname [info script]] .. flow]
read_db $::env(DB)
source [file join $flow parasitics.tcl]

set grid [expr {[info exists ::env(GRID)] ? $::env(GRID) : "stock"}]
if {$grid ne "stock"} {
  pdngen -ripup
  if {$grid eq "routing"} {
    set ::routing_grid 1
    source [file join $flow pdn.tcl]
  } else {
    source $grid
  }
  pdngen
}

# Adjustments of flow/route_capacity.tcl, which is not sourced because it
# builds the routing grid itself
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.35
if {[info exists ::env(EXTRA)]} {
  eval $::env(EXTRA)
}
pin_access
global_route -congestion_report_file $::env(OUT)/congestion.rpt -congestion_iterations 30 -verbose
