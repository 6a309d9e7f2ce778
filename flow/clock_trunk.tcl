# core_clk trunk
# core_clk enters at the south-west corner. A trunk of sg13g2_buf_16 repeaters
# runs north through the west column to S1, east along S1 to the east column,
# and from S1 north through the west column to S2 and the north edge, and
# along both. Every repeater but the root also drives a tap buffer, and every
# core_clk sink is moved to its nearest tap. The tree builder then builds
# below the taps only, so the trunk stays on the streets and never has to
# cross a macro. The taps are balanced after the tree (cts_repair.tcl).

source [file join [file dirname [info script]] apb_strip.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Streets and columns from the placed macros
set s1_bottom 0
set s1_top [$core yMax]
set s2_bottom 0
set s2_top [$core yMax]
set macros_west [$core xMax]
set macros_east 0
set s2_east 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set macros_west [expr {min($macros_west, [$box xMin])}]
  set macros_east [expr {max($macros_east, [$box xMax])}]
  if {[string match *u_order* $name]} {
    set s1_bottom [expr {max($s1_bottom, [$box yMax])}]
  } elseif {[string match *u_count* $name]} {
    set s1_top [expr {min($s1_top, [$box yMin])}]
  } elseif {[string match *u_bank* $name] && [$inst getOrient] eq "MX"} {
    set s2_bottom [expr {max($s2_bottom, [$box yMax])}]
    set s2_east [expr {max($s2_east, [$box xMax])}]
  } elseif {[string match *u_bank* $name]} {
    set s2_top [expr {min($s2_top, [$box yMin])}]
  }
}
set s1_y [expr {($s1_bottom + $s1_top) / 2}]
set s2_y [expr {($s2_bottom + $s2_top) / 2}]
set west_x [expr {([$core xMin] + $macros_west) / 2}]
set east_x [expr {($macros_east + [$core xMax]) / 2}]

# Trunk nodes: name, place, parent, whether it has a tap
# Repeaters along S1 stand at most 1 mm apart. The root beside the clock pin
# has no tap, because its sinks would be clocked far earlier than the rest.
set trunk_step [expr {1000.0 * $dbu}]
set north_y [expr {[$core yMax] - round(25 * $dbu)}]
set s2_middle [expr {($macros_west + $s2_east) / 2}]
set nodes [list root [list $west_x [expr {[$core yMin] + round(20 * $dbu)}] "" 0]]
set s1_segments [expr {int(ceil(($east_x - $west_x) / $trunk_step))}]
set parent root
for {set index 0} {$index <= $s1_segments} {incr index} {
  set x [expr {$west_x + round($index * ($east_x - $west_x) / double($s1_segments))}]
  lappend nodes s1_$index [list $x $s1_y $parent 1]
  set parent s1_$index
}
lappend nodes west_0 [list $west_x [expr {($s1_y + $s2_y) / 2}] s1_0 1]
lappend nodes s2_0 [list $west_x $s2_y west_0 1]
lappend nodes s2_1 [list $s2_middle $s2_y s2_0 1]
lappend nodes north_0 [list $west_x $north_y s2_0 1]
lappend nodes north_1 [list $s2_middle $north_y north_0 1]

# Non-default rule of the trunk: twice the width and spacing
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# Repeaters and taps
# Each node has a repeater on the trunk and, but for the root, a tap buffer
# beside it. A repeater drives the repeaters of its children and its own tap.
set repeater [$db findMaster sg13g2_buf_16]
set root_net [[$block findBTerm core_clk] getNet]
set taps {}
dict for {node place} $nodes {
  lassign $place x y parent tapped
  set roles [expr {$tapped ? {repeater 0 tapbuf 14} : {repeater 0}}]
  foreach {role offset} $roles {
    set inst [odb::dbInst_create $block $repeater clock_${role}_$node]
    $inst setLocation [expr {$x - [$repeater getWidth] / 2 + round($offset * $dbu)}] $y
    $inst setPlacementStatus PLACED
    dict set cells $node $role $inst
  }
  set trunk_net [odb::dbNet_create $block clock_trunk_$node]
  $trunk_net setSigType CLOCK
  [[dict get $cells $node repeater] findITerm X] connect $trunk_net
  if {$tapped} {
    set tap_net [odb::dbNet_create $block clock_tap_$node]
    $tap_net setSigType CLOCK
    [[dict get $cells $node tapbuf] findITerm A] connect $trunk_net
    [[dict get $cells $node tapbuf] findITerm X] connect $tap_net
    dict set taps $node [list $x $y $tap_net]
  }
}
dict for {node place} $nodes {
  lassign $place x y parent tapped
  set input [[dict get $cells $node repeater] findITerm A]
  if {$parent eq ""} {
    set sinks [$root_net getITerms]
    $input connect $root_net
  } else {
    $input connect [$block findNet clock_trunk_$parent]
  }
}

# Sinks to their nearest taps
set moved {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  dict for {node tap} $taps {
    lassign $tap x y net
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $node
      set best $distance
    }
  }
  $iterm disconnect
  $iterm connect [lindex [dict get $taps $nearest] 2]
  dict incr moved $nearest
}

# The trunk keeps its cells, rule and layers
dict for {node place} $nodes {
  dict for {role inst} [dict get $cells $node] {
    set_dont_touch [$inst getName]
  }
  set_dont_touch clock_trunk_$node
  assign_ndr -ndr clock_trunk -net clock_trunk_$node
  lassign $place x y parent tapped
  puts [format "clock trunk: %-7s at (%6.0f, %6.0f) from %-7s %5d sinks" $node [microns $x] [microns $y] \
    [expr {$parent eq "" ? "core_clk" : $parent}] [expr {[dict exists $moved $node] ? [dict get $moved $node] : 0}]]
}
global_connect

# Trunk layers
# The router keeps the trunk on Metal4 and Metal5 where it takes layers by
# net; that command is the router's own, in the script that NET_LAYERS_TCL
# names.
set trunk_nets [lmap node [dict keys $nodes] { string cat clock_trunk_ $node }]
set trunk_layers Metal4-Metal5
if {[info exists ::env(NET_LAYERS_TCL)]} {
  source $::env(NET_LAYERS_TCL)
}

# The tree builder works below the taps, and on apb_clk from its port
# Its options replace the flow's, so the cluster size for the fanout limit of
# 8 is given again. The skew bound keeps it from spending skew on timing.
set tap_nets [lmap {node tap} $taps { [lindex $tap 2] getName }]
lappend tap_nets [[[$block findBTerm apb_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tap_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew 0.4]

# APB strip opened to the apb_clk tree
# The tree builder puts no cell into a region whose group it is not in, and
# the keep-out lies south of the strip, so it placed every apb_clk buffer in
# the corridor and above bank 3, far from the registers, and their nets
# crowded the strip's west end. The region is taken away while the tree is
# built, and the next legalization puts it back (apb_strip.tcl).
set strip [$block findRegion apb_logic]
set strip_box [lindex [$strip getBoundaries] 0]
set ::apb_strip_box [list [$strip_box xMin] [$strip_box yMin] [$strip_box xMax] [$strip_box yMax]]
set ::apb_strip_members [lmap inst [[$block findGroup apb_logic] getInsts] { $inst getName }]
odb::dbGroup_destroy [$block findGroup apb_logic]
odb::dbRegion_destroy $strip
