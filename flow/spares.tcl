# Spare cells for metal-only changes
# After the first placement, one cluster of spare cells goes to each point of a
# staggered lattice that has rows near it: rows 142 um apart, 164 um between
# points along a row, every other row shifted by half that. Every point of the
# core then lies within 94 um of a lattice point, and the cells of a cluster
# lie within 6 um of its flip-flop, so every cell is within 100 um of a spare
# of each kind. Where a macro covers a lattice point, rows along its edge get
# clusters of their own. The clusters are fixed before the design is placed
# again.
#
# A cluster holds one scan flip-flop on the clock and in the scan chains, and
# one gate of each kind with its inputs on the cluster's tie-low cell. Names
# are spare_<x>_<y>_<kind>, with the point that the cluster was placed for in
# whole microns, so that a metal-only change finds the nearest one by name.

# Hooks run inside a procedure, so what the procedures below share is global
global db segments site_width row_base row_height cluster_rows samples bucket offsets taken centres area
global interleaver_east tables_top apb_box apb_group scan_enable clock_nets
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set row_step 142.0
set point_step 164.0
set cover 94.0

# Cluster rows, relative to the middle row, and the cells of each
set cluster_rows {
  1 {inv sg13g2_inv_1 xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_1}
  0 {flop sg13g2_sdfrbpq_1}
  -1 {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1 tiehi sg13g2_tiehi tielo sg13g2_tielo}
}

set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_base [lindex [$first_row getOrigin] 1]

# Row segments by row index, as {x0 x1 orient}
set segments {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set index [expr {($y - $row_base) / $row_height}]
  dict lappend segments $index [list $x [[$row getBBox] xMax] [$row getOrient]]
}

# Street bounds from the placed macros, as the regions use them
source [file join [file dirname [info script]] streets.tcl]
lassign [street_bounds $block] interleaver_east tables_top
set apb_group [$block findGroup apb_logic]
set apb_box [lindex [[$block findRegion apb_logic] getBoundaries] 0]

# Sample points along the rows, every 10 um on every fourth row, in buckets of
# 50 um. Spares must reach every cell that later steps may place, repair and
# clock buffers included, so the clusters follow the rows and not the first
# placement. That takes in the north-east keep-out: placement, the clock tree
# and routing repair all put buffers there, on the wires that cross it, after
# the chains are stitched, when no spare flop can join a chain any more.
set bucket [expr {50 * $dbu}]
set samples {}
set sample_step [expr {10 * $dbu}]
dict for {index row_segments} $segments {
  if {$index % 4 != 0} continue
  set y [expr {$row_base + $index * $row_height + $row_height / 2}]
  foreach segment $row_segments {
    lassign $segment x0 x1
    set points {}
    for {set x [expr {$x0 + $site_width}]} {$x < $x1} {incr x $sample_step} {
      lappend points $x
    }
    lappend points [expr {$x1 - $site_width}]
    foreach x $points {
      dict lappend samples "[expr {$x / $bucket}] [expr {$y / $bucket}]" [list $x $y]
    }
  }
}

proc rows_near {px py radius} {
  global samples bucket
  set r2 [expr {double($radius) * $radius}]
  for {set i [expr {($px - $radius) / $bucket}]} {$i <= ($px + $radius) / $bucket} {incr i} {
    for {set j [expr {($py - $radius) / $bucket}]} {$j <= ($py + $radius) / $bucket} {incr j} {
      if {![dict exists $samples "$i $j"]} continue
      foreach point [dict get $samples "$i $j"] {
        lassign $point x y
        if {($x - $px) * ($x - $px) + ($y - $py) * ($y - $py) <= $r2} { return 1 }
      }
    }
  }
  return 0
}

# Left edges of the cells of one cluster row, centred on x, if the row holds
# them clear of the clusters placed so far
proc fit_row {index center kinds} {
  global segments site_width db taken apb_box row_base row_height
  set width 0
  foreach {kind master} $kinds {
    incr width [[$db findMaster $master] getWidth]
  }
  set left [expr {$center - $width / 2}]
  set left [expr {$left - $left % $site_width}]
  if {![dict exists $segments $index]} { return "" }
  if {[dict exists $taken $index]} {
    foreach span [dict get $taken $index] {
      lassign $span x0 x1
      if {$left < $x1 && $left + $width > $x0} { return "" }
    }
  }
  foreach segment [dict get $segments $index] {
    lassign $segment x0 x1 orient
    if {$left >= $x0 && $left + $width <= $x1} {
      set placed [list $left $orient $width]
    }
  }
  if {![info exists placed]} { return "" }

  # None across the edge of the APB strip, which no other cell may enter
  set y [expr {$row_base + $index * $row_height}]
  set inside [expr {$left >= [$apb_box xMin] && $left + $width <= [$apb_box xMax]
                    && $y >= [$apb_box yMin] && $y + $row_height <= [$apb_box yMax]}]
  set outside [expr {$left + $width <= [$apb_box xMin] || $left >= [$apb_box xMax]
                     || $y + $row_height <= [$apb_box yMin] || $y >= [$apb_box yMax]}]
  if {!$inside && !$outside} { return "" }
  return $placed
}

# Offsets from a lattice point, nearest first, up to 60 um
set offsets {}
for {set dy -16} {$dy <= 16} {incr dy} {
  for {set dx -125} {$dx <= 125} {incr dx 5} {
    set distance [expr {hypot($dx * $site_width, $dy * $row_height)}]
    if {$distance <= 60.0 * $dbu} {
      lappend offsets [list $distance $dx $dy]
    }
  }
}
set offsets [lsort -real -index 0 $offsets]

# Middle row, left edges and orientations of a cluster nearest to a lattice
# point. Where a macro or its halo covers the point, the cluster moves to the
# nearest rows that hold it.
proc fit_cluster {px py} {
  global cluster_rows row_base row_height site_width offsets
  foreach offset $offsets {
    lassign $offset distance dx dy
    set middle [expr {($py - $row_base) / $row_height + $dy}]
    set center [expr {$px + $dx * $site_width}]
    set placed {}
    foreach {row kinds} $cluster_rows {
      set fit [fit_row [expr {$middle + $row}] $center $kinds]
      if {$fit eq ""} break
      lappend placed [expr {$middle + $row}] $fit $kinds
    }
    if {[llength $placed] == 3 * [dict size $cluster_rows]} {
      return $placed
    }
  }
  return ""
}

set clock_nets [dict create \
  core_clk [[$block findBTerm core_clk] getNet] \
  apb_clk [[$block findBTerm apb_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

# One cluster as near to a point as the rows allow; returns its centre
proc add_cluster {px py} {
  global db taken area centres interleaver_east tables_top apb_box apb_group
  global scan_enable clock_nets row_base row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed [fit_cluster $px $py]
  if {$placed eq ""} { return "" }
  set name [format "spare_%d_%d" [expr {$px / $dbu}] [expr {$py / $dbu}]]

  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  foreach {index fit kinds} $placed {
    lassign $fit left orient width
    dict lappend taken $index [list $left [expr {$left + $width}]]
    set y [expr {$row_base + $index * $row_height}]
    foreach {kind master_name} $kinds {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      set box [$inst getBBox]
      if {[$box xMin] >= [$apb_box xMin] && [$box yMin] >= [$apb_box yMin]
          && [$box xMax] <= [$apb_box xMax] && [$box yMax] <= [$apb_box yMax]} {
        $apb_group addInst $inst
      }

      switch $kind {
        tielo { [$inst findITerm L_LO] connect $low }
        tiehi { [$inst findITerm L_HI] connect $high }
        flop {
          set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

          # North of S1 in the east half only apb_clk registers may stand
          set clock core_clk
          if {[lindex $centre 0] > $interleaver_east && [lindex $centre 1] > $tables_top} {
            set clock apb_clk
          }
          [$inst findITerm D] connect $low
          [$inst findITerm RESET_B] connect $high
          [$inst findITerm SCE] connect $scan_enable
          [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
        }
      }

      # The flip-flop stays free, because the tree builder stops at a
      # register that may not be touched
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lassign $centre x y
  dict lappend centres "[expr {$x / (100 * $dbu)}] [expr {$y / (100 * $dbu)}]" $centre
  return $centre
}

# Distance from a point to the nearest cluster centre, up to 100 um
proc nearest_cluster {x y} {
  global centres
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nearest [expr {100.0 * $dbu}]
  set i0 [expr {$x / (100 * $dbu)}]
  set j0 [expr {$y / (100 * $dbu)}]
  for {set i [expr {$i0 - 1}]} {$i <= $i0 + 1} {incr i} {
    for {set j [expr {$j0 - 1}]} {$j <= $j0 + 1} {incr j} {
      if {![dict exists $centres "$i $j"]} continue
      foreach centre [dict get $centres "$i $j"] {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
      }
    }
  }
  return $nearest
}

# Lattice points with rows near them
set taken {}
set centres {}
set area 0
set clusters 0
set x0 [$core xMin]
set y0 [$core yMin]
for {set row 0} {1} {incr row} {
  set py [expr {round($y0 + ($row + 0.5) * $row_step * $dbu)}]
  if {$py >= [$core yMax]} break
  set shift [expr {(0.25 + 0.5 * ($row % 2)) * $point_step}]
  for {set column 0} {1} {incr column} {
    set px [expr {round($x0 + ($column * $point_step + $shift) * $dbu)}]
    if {$px >= [$core xMax]} break
    if {[rows_near $px $py [expr {round($cover * $dbu)}]] && [add_cluster $px $py] ne ""} {
      incr clusters
    }
  }
}
puts "spares: $clusters clusters on the lattice"

# Gaps
# Lattice points on a macro or in its halo get no cluster, so rows along the
# macro edges may be left too far from one. Each such point of a row gets a
# cluster of its own, and the points it covers need none.
set gap_clusters 0
set uncovered {}
foreach key [lsort -dictionary [dict keys $samples]] {
  foreach point [dict get $samples $key] {
    lassign $point x y
    if {[nearest_cluster $x $y] <= $cover * $dbu} continue
    if {[add_cluster $x $y] ne ""} {
      incr gap_clusters
    } else {
      lappend uncovered [format "(%.0f, %.0f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
global_connect

puts [format "spares: %d clusters on gaps, %.0f um2 in all" $gap_clusters [expr {$area / double($dbu * $dbu)}]]
if {[llength $uncovered]} {
  puts "spares: [llength $uncovered] points of the rows have no cluster within $cover um and no room for one,\
    such as at [join [lrange $uncovered 0 9] {, }]"
}
