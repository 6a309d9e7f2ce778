# Kept for reference and outside the build. It runs at commit 4e6bb71 (release 1.2).
# Chunk-grant fix grafted into Rev A's routed database
# eco/reva_grant.mk runs this in the flow's environment with the GRAFT_*
# variables, and GRAFT_CONE_TCL holds the cells, nets and leaves of the graft
# that eco/reva_cone.py wrote.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRAFT_BASE_DB)
read_sdc $::env(GRAFT_BASE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
source $::env(GRAFT_CONE_TCL)

set eco_tag reva_graft
set eco_spef $::env(OBJECTS_DIR)/6_0_graft.spef
source [file join [file dirname [info script]] eco_procs.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock milliseconds]
set failures {}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "no cell $name in the layout"
  }
  return $inst
}

proc find_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    fail "[plain $inst] ([[$inst getMaster] getName]) has no pin $name"
  }
  return $iterm
}

proc is_filler {inst} {
  return [regexp {^sg13g2_fill_} [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  foreach name {CLK GATE GATE_N} {
    if {[$master findMTerm $name] ne "NULL"} { return 1 }
  }
  return 0
}

# Rev A as it is
set max_slew $::env(ROUTED_MAX_TRANSITION)
set max_load $::env(ROUTED_MAX_CAPACITANCE)
set_max_transition $max_slew [current_design]
set_max_capacitance $max_load [current_design]
define_process_corner -ext_model_index 0 X

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

extract
set before [timing_figures]
set places_before [cell_places]
step "Rev A timed"

# Fillers out, so that the new cells find free sites
remove_fillers

# The router follows every edit from here on
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set touched {}

# Centre of the grant registers, where the new cone goes
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set x 0
set y 0
foreach entry $graft_registers {
  lassign [inst_centre [find_inst [lindex $entry 0]]] px py
  incr x $px
  incr y $py
}
set centre [list [expr {$x / [llength $graft_registers]}] [expr {$y / [llength $graft_registers]}]]

# A leaf that the layout computes already may sit on several nets, such as
# a net and its repeated copies: the one driven nearest the grant registers
# is taken. Net names keep the escapes of the layout's netlist.
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL" && $net ne ""} { return $net }
  }
  return ""
}

proc nearest_net {names point} {
  set best ""
  set best_gap ""
  foreach name $names {
    set net [find_net $name]
    if {$net eq ""} continue
    set gap ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [inst_centre [$iterm getInst]] px py
      set gap [expr {abs($px - [lindex $point 0]) + abs($py - [lindex $point 1])}]
    }
    if {$gap eq ""} {
      set gap [expr {1 << 40}]
    }
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    fail "none of the nets [join $names {, }] is in the layout"
  }
  return $best
}

# Nets of the new cone, and the nets of its leaves in the layout
set nets {}
foreach name $graft_nets {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL" || $net eq ""} {
    fail "net $name exists already"
  }
  dict set nets $name $net
  lappend touched $net
}
foreach leaf $graft_leaves {
  lassign $leaf name kind source pin
  switch $kind {
    reg - macro {
      set net [[find_pin [find_inst $source] $pin] getNet]
    }
    net {
      set net [nearest_net $source $centre]
    }
    port {
      set bterm [$block findBTerm $source]
      if {$bterm eq "NULL" || $bterm eq ""} {
        fail "no port $source"
      }
      set net [$bterm getNet]
    }
    default {
      fail "leaf $name of kind $kind is not grafted"
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    fail "$source/$pin drives no net in the layout"
  }
  dict set nets $name $net
  lappend touched $net
}

# Cells of the new cone
set added {}
foreach cell $graft_cells {
  lassign $cell name master_name origin
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "cell $name exists already"
  }
  dict set added $name $inst
}
foreach connection $graft_pins {
  lassign $connection name pin net_name
  [find_pin [dict get $added $name] $pin] connect [dict get $nets $net_name]
}

# Grant registers onto the new cone
set old_roots {}
foreach entry $graft_registers {
  lassign $entry register net_name
  set iterm [find_pin [find_inst $register] D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  lappend old_roots $old
  lappend touched $old
}
step "[dict size $added] cells and [llength $graft_nets] nets added, [llength $graft_leaves] leaves joined"

# Old cone: every logic cell whose outputs now drive nothing, back from the
# old D nets. Spare cells and registers stay, whatever they drive.
set removed {}
set gone {}
set pending $old_roots
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $gone $net]} continue
  if {[llength [input_loads $net]] || [llength [$net getBTerms]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne ""} {
    if {[is_sequential $driver] || [regexp {^spare_} [plain $driver]] || [$driver isDoNotTouch]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
          && ([llength [input_loads [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]])} {
        set busy 1
      }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} { lappend inputs $other }
      lappend touched $other
    }
    lappend removed [list [plain $driver] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    lappend pending {*}$inputs
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    set touched [lsearch -all -inline -not -exact $touched $net]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $net
    dict set gone $net 1
  }
}
step "[llength $removed] cells of the old cone removed"

# Placement of the new cells: each at the mean of the pins on its nets,
# starting from the grant registers, then legalized
proc pin_point {iterm} {
  return [inst_centre [$iterm getInst]]
}

set start $centre
set grant_names [lmap entry $graft_registers {lindex $entry 0}]
set position {}
dict for {name inst} $added {
  dict set position $name $start
}
for {set round 0} {$round < 30} {incr round} {
  dict for {name inst} $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        set other_name [$cell getName]
        # A leaf pulls by its driver only, not by the loads that it has in Rev A
        if {![dict exists $position $other_name] && ![$other isOutputSignal]
            && [lsearch -exact $grant_names $other_name] < 0} continue
        if {[dict exists $position $other_name]} {
          lassign [dict get $position $other_name] px py
        } else {
          lassign [pin_point $other] px py
        }
        incr sum_x $px
        incr sum_y $py
        incr count
      }
    }
    if {$count} {
      dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
dict for {name inst} $added {
  lassign [dict get $position $name] px py
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}

# Rev A's cells are locked while the new cells are legalized, and given
# their own status back after it
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement
global_connect

set largest_shift 0
set shifts 0
dict for {name inst} $added {
  lassign [dict get $position $name] px py
  lassign [$inst getLocation] lx ly
  set shift [expr {abs($lx - $px) + abs($ly - $py)}]
  set shifts [expr {$shifts + $shift}]
  set largest_shift [expr {max($largest_shift, $shift)}]
}
puts [format "reva_graft: new cells legalized, mean shift %.1f um, largest %.1f um" \
  [expr {double($shifts) / max(1, [dict size $added]) / $dbu}] [expr {double($largest_shift) / $dbu}]]

# Cells of Rev A that moved, and the nets on their pins
set moved 0
set moved_names {}
set largest_move 0
set places_after [cell_places]
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} continue
  lassign [dict get $places_before $name] master location orient
  lassign $place new_master new_location new_orient
  if {$new_master ne $master} {
    lappend failures "$name changed from $master to $new_master"
  }
  if {$location ne $new_location || $orient ne $new_orient} {
    incr moved
    dict set moved_names $name 1
    set move [expr {abs([lindex $location 0] - [lindex $new_location 0]) + abs([lindex $location 1] - [lindex $new_location 1])}]
    set largest_move [expr {max($largest_move, $move)}]
    foreach iterm [[find_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
  }
}
step "placed: [dict size $added] cells added, [llength $removed] removed, $moved of Rev A moved (largest [expr {double($largest_move) / $dbu}] um)"

# Routing of the changed nets
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "reva_graft: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_graft_congestion.rpt
if {![info exists ::env(ECO_ROUTE_TCL)]} {
  fail "ECO_ROUTE_TCL names no script for the detailed routing of the change"
}
set route_report $::env(REPORTS_DIR)/6_0_graft_drc.rpt
set check_report $::env(REPORTS_DIR)/6_0_graft_check.rpt
source $::env(ECO_ROUTE_TCL)
step "routed"

# Antennas that the router's bridges left, repaired and routed again
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_graft_antennas.log]
for {set round 0} {$antennas != 0 && $round < 3} {incr round} {
  puts "reva_graft: $antennas antenna violations, repair round [expr {$round + 1}]"
  repair_antennas
  detailed_placement
  check_placement
  global_connect
  source $::env(ECO_ROUTE_TCL)
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_graft_antennas.log]
}

# Repair on the routed layout, only where the graft left a miss that Rev A
# did not have. Every cell of Rev A and every net that the graft did not
# touch is held under dont_touch for it, so that the repair works on the new
# cone and its leaf nets alone, and Rev A's own near misses stay as they are.
extract
set after [timing_figures]
puts [format "reva_graft: routed, before repair: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (slow), %.3f ns (fast), slew, load and fanout %d, %d and %d" {*}$after]
set repaired 0
set repair_cells {}
if {[lindex $after 0] < 0 || [lindex $after 2] < 0 || [lindex $after 3] < 0
    || [lindex $after 4] > [lindex $before 4] || [lindex $after 5] > [lindex $before 5]} {
  puts "reva_graft: timing or limits missed after routing, routed repair of the graft follows"
  set free {}
  foreach net $touched {
    dict set free [$net getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  foreach net [$block getNets] {
    if {[dict exists $free [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  set names_before [lsort [dict keys [cell_places]]]
  source $::env(POST_DETAIL_ROUTE_TCL)
  foreach object $held {
    $object setDoNotTouch 0
  }
  dict for {name place} [cell_places] {
    if {[lsearch -exact -sorted $names_before $name] < 0 && ![dict exists $added $name]} {
      lappend repair_cells $name
    }
  }
  set repaired 1
  extract
  set after [timing_figures]
  source $::env(ECO_ROUTE_TCL)
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_graft_antennas.log]
}

# Cells of Rev A resized, moved or removed by the repair
set places_after [cell_places]
set lost 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    if {[lsearch -exact -index 0 $removed $name] < 0} {
      incr lost
    }
    continue
  }
  lassign $place master location orient
  lassign [dict get $places_after $name] new_master new_location new_orient
  if {$new_master ne $master} {
    lappend failures "$name changed from $master to $new_master"
  }
  if {$location ne $new_location || $orient ne $new_orient} {
    set move [expr {abs([lindex $location 0] - [lindex $new_location 0]) + abs([lindex $location 1] - [lindex $new_location 1])}]
    set largest_move [expr {max($largest_move, $move)}]
    if {![dict exists $moved_names $name]} {
      incr moved
      dict set moved_names $name 1
    }
  }
}
if {$lost} {
  lappend failures "$lost cells of Rev A outside the old cone were removed"
}

# Fillers back
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
step "filled"

# Checks: antennas, the router's rules, wires of the new nets
if {$antennas != 0} {
  lappend failures "$antennas antenna violations"
}
if {![file exists $check_report]} {
  lappend failures "the router wrote no report of its check"
  set violations unknown
} else {
  set file [open $check_report]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$violations != 0} {
    lappend failures "$violations routing violations"
  }
}
foreach name $graft_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] < 2} continue
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend failures "net $name has no wires"
  }
}
foreach label {"setup WNS (slow)" "hold WNS (slow)" "hold WNS (fast)"} value [lreplace [lrange $after 0 3] 1 1] {
  if {$value < 0} {
    lappend failures [format "%s %.3f ns" $label $value]
  }
}
foreach label {"slew violations" "load violations" "fanout violations"} old [lrange $before 4 6] new [lrange $after 4 6] {
  if {$new > $old} {
    lappend failures "$label rose from $old to $new"
  }
}

# Worst paths into the grant registers
set report [open $::env(GRAFT_TIMING) w]
puts $report "register,check,corner,slack_ns,startpoint"
foreach entry $graft_registers {
  set register [lindex $entry 0]
  foreach {check delay corner} {setup max slow hold min slow hold min fast} {
    set paths [find_timing_paths -to [get_pins "$register/D"] -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $paths]} {
      lappend failures "no $check path into $register/D at the $corner corner"
      continue
    }
    set path [lindex $paths 0]
    puts $report "$register,$check,$corner,[get_property $path slack],[get_full_name [get_property $path startpoint]]"
  }
}
close $report

set report [open $::env(GRAFT_CELLS) w]
puts $report "change,instance,cell"
dict for {name inst} $added {
  if {[$block findInst $name] ne "NULL"} {
    puts $report "added,$name,[[$inst getMaster] getName]"
  }
}
foreach name $repair_cells {
  puts $report "added by the repair,$name,[[[$block findInst $name] getMaster] getName]"
}
foreach entry $removed {
  puts $report "removed,[lindex $entry 0],[lindex $entry 1]"
}
close $report

foreach label {"setup WNS (slow)" "setup TNS (slow)" "hold WNS (slow)" "hold WNS (fast)"} \
    old [lrange $before 0 3] new [lrange $after 0 3] {
  puts [format "reva_graft: %-16s Rev A %7.3f ns, grafted %7.3f ns" $label $old $new]
}
puts [format "reva_graft: slew, load and fanout beyond %s ns, %s pF: Rev A %d, %d and %d, grafted %d, %d and %d" \
  $max_slew $max_load {*}[lrange $before 4 6] {*}[lrange $after 4 6]]
puts "reva_graft: cells added [dict size $added] and [llength $repair_cells] by the repair, removed [llength $removed], Rev A cells moved $moved (largest [expr {double($largest_move) / $dbu}] um), routed repair run: $repaired"
puts "reva_graft: $violations routing violations, $antennas antenna violations"

if {[llength $failures]} {
  write_db "[file rootname $::env(GRAFT_OUT)]-failed.odb"
  fail [join $failures {; }]
}
write_db $::env(GRAFT_OUT)
step "done"
