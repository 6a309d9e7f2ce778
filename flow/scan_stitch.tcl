# Scan chains by location
# Eight chains in core_clk and one in apb_clk, so no chain changes clock and
# none needs a lockup latch. The core_clk flops are cut into eight vertical
# strips of equal count; each chain runs north in the west half of its strip
# and back south in the east half, so it starts and ends near the scan pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A first placement gives the flops their places
global_placement -density $::env(PLACE_DENSITY)

# Spare clusters go in before the chains, which then take in their flops
source [file join [file dirname [info script]] spares.tcl]

source [file join [file dirname [info script]] clock_root.tcl]

# Scan flops by clock
set flops {core_clk {} apb_clk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Snake order within one strip: north in the west half, south in the east half
proc snake {entries} {
  set by_x [lsort -real -index 1 $entries]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# A flop whose output feeds only the data pin of one other flop on the same
# clock (a synchronizer's first stage) is followed by that flop in the chain,
# so its output reaches nothing else. A flop that feeds another clock's
# synchronizer is not, since chains keep to one clock.
proc follower {inst} {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { return "" }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
  set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm Q]]
  if {[llength $loads] != 1} { return "" }
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D"} { return "" }
  if {![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} { return "" }
  if {[clock_root [$inst findITerm CLK]] ne [clock_root [[$load getInst] findITerm CLK]]} { return "" }
  return [$load getInst]
}

# The flop whose output feeds only this flop's data pin
proc leader {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[follower $driver] eq $inst} { return $driver }
    }
  }
  return ""
}

# A run of such flops goes into the chain whole, from its head
proc order_chain {entries} {
  global placed_in_chain
  set chain {}
  foreach entry $entries {
    set inst [lindex $entry 0]
    set walked [list $inst]
    while {[set before [leader $inst]] ne "" && $before ni $walked
           && ![info exists placed_in_chain([$before getName])]} {
      set inst $before
      lappend walked $inst
    }
    while {$inst ne "" && ![info exists placed_in_chain([$inst getName])]} {
      set placed_in_chain([$inst getName]) 1
      lappend chain $inst
      set inst [follower $inst]
    }
  }
  return $chain
}

# Net of an input port, made if the port is unread
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drivers left with no load (the ties and buffers of the unstitched outputs)
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead $input
  }
}

proc stitch {index chain} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_dead $old
  }
  puts "scan: chain $index has [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# Core chains 0 to 7
set core [lsort -real -index 1 [dict get $flops core_clk]]
set strip [expr {int(ceil([llength $core] / 8.0))}]
for {set index 0} {$index < 8} {incr index} {
  set entries [lrange $core [expr {$index * $strip}] [expr {($index + 1) * $strip - 1}]]
  stitch $index [order_chain [snake $entries]]
}

# APB chain 8
stitch 8 [order_chain [snake [dict get $flops apb_clk]]]
