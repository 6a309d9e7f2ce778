# Cells that repair leaves in the APB strip
# The strip is an exclusive region, so legalization moves a buffer that
# repair put on one of its nets out of it, and with the north-east blocked
# the nearest free row can lie 1 mm away. Before each legalization, every
# gate, buffer and inverter in the strip that belongs to no group joins the
# strip's group. Registers, latches and clock gates stay out, so that no
# core_clk register comes north of S1.

proc join_apb_strip {} {
  set block [ord::get_db_block]

  # Strip taken away for the clock tree (clock_trunk.tcl), put back with its
  # box and members, so that the tree's buffers in it join below
  if {[info exists ::apb_strip_box] && [$block findRegion apb_logic] eq "NULL"} {
    set region [odb::dbRegion_create $block apb_logic]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$::apb_strip_box
    set group [odb::dbGroup_create $region apb_logic]
    foreach name $::apb_strip_members {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        $group addInst $inst
      }
    }
    puts "regions: APB strip put back with [llength [$group getInsts]] of its [llength $::apb_strip_members] cells"
  }

  set group [$block findGroup apb_logic]
  set region [$block findRegion apb_logic]
  if {$group eq "NULL" || $region eq "NULL"} {
    return
  }
  set box [lindex [$region getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(\w*df\w*|dlh\w*|dll\w*|\w*lgcp\w*)$} [$master getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
        && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "regions: $joined cells in the APB strip joined its group"
}

if {[info commands detailed_placement_ungrouped] eq ""} {
  rename detailed_placement detailed_placement_ungrouped
  proc detailed_placement {args} {
    join_apb_strip
    detailed_placement_ungrouped {*}$args
  }
}
