# Hand-off views of the final layout, one step of VIEWS_STEP a session

set step $::env(VIEWS_STEP)
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_OUT)
set failures {}

proc fail {message} {
  upvar #0 failures failures
  puts "views: FAIL: $message"
  lappend failures $message
}

proc finish {} {
  upvar #0 failures failures step step
  if {[llength $failures]} {
    puts "views: $step: [llength $failures] failed"
    exit 1
  }
  puts "views: $step: PASS"
}

# Corners of the session, each with only its own Liberty
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(VIEWS_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Remove the lines of one SDC command from a file, for a session that must
# not see them
proc sdc_without {source target command} {
  set in [open $source]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    if {![string match "$command *" $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}

# Arcs of a written model as {pin {{type side table first_value} ...}}, where
# side is early for the groups with an sdf_cond and late for the others
proc liberty_arcs {path} {
  set arcs {}
  set pin ""
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set side late
      continue
    }
    regexp {timing_type : (\w+)} $line -> type
    if {[string match "*sdf_cond*" $line]} {
      set side early
    }
    if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
      gets $in values
      if {[regexp {values\("\s*([-0-9.eE+]+)} $values -> first]} {
        dict lappend arcs $pin [list $type $side $table $first]
      }
    }
  }
  close $in
  return $arcs
}

proc arc_value {arcs pin type side table} {
  if {[dict exists $arcs $pin]} {
    foreach arc [dict get $arcs $pin] {
      if {[lrange $arc 0 2] eq [list $type $side $table]} {
        return [lindex $arc 3]
      }
    }
  }
  return "-"
}

switch $step {
  layout {
    read_db $results/6_final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Abstract
    # Every layer that the block routes on is blocked over the whole die, so
    # the chip routes around it; the supply pins stay on TopMetal1 as built.
    write_abstract_lef -bloat_occupied_layers $out/txenc.lef

    # Netlist for integration: logic cells, ties, macros and the router's
    # antenna diodes, without fill cells and supply connections. The diodes
    # stay because the parasitics and the GDS hold them.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
          lappend physical [$master getName]
        }
      }
    }
    puts "views: netlist leaves out [join [lsort $physical] {, }]"
    write_verilog -remove_cells $physical $out/txenc.v

    # Parasitics with the platform's only extraction rules, the kit's
    # nominal interconnect
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(VIEWS_RULES)
    write_spef $out/txenc_nom.spef

    finish
  }

  abstract {
    # VIEWS_LEF names another abstract to read in place of the written one
    set lef $out/txenc.lef
    if {[info exists ::env(VIEWS_LEF)]} {
      set lef $::env(VIEWS_LEF)
    }
    read_db $results/6_final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Abstract read back beside the database: size of the die, the same
    # ports, supply pins on TopMetal1
    set die [$block getDieArea]
    read_lef -library $lef
    set macro [[ord::get_db] findMaster txenc]
    if {$macro eq "NULL"} {
      fail "[file tail $lef] holds no macro txenc"
    } else {
      set width [expr {[$macro getWidth] / double($dbu)}]
      set height [expr {[$macro getHeight] / double($dbu)}]
      puts [format "views: %s is %.2f x %.2f um, die %.2f x %.2f um" [file tail $lef] $width $height \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
      if {[$macro getWidth] != [$die dx] || [$macro getHeight] != [$die dy]} {
        fail "[file tail $lef] size differs from the die"
      }
      set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
      set pins [lsort [lmap mterm [$macro getMTerms] { $mterm getName }]]
      if {$ports ne $pins} {
        fail "[file tail $lef] has [llength $pins] pins, the block [llength $ports] ports"
      }
      set signal 0
      set moved 0
      foreach mterm [$macro getMTerms] {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
          puts "views: supply pin [$mterm getName] ([$mterm getSigType]) on [join [dict keys $layers] {, }]"
          if {[dict keys $layers] ne "TopMetal1"} {
            fail "supply pin [$mterm getName] is not on TopMetal1 alone"
          }
        } else {
          incr signal
          set bterm [$block findBTerm [$mterm getName]]
          if {$bterm ne "NULL"} {
            set shape [$mterm getBBox]
            set port [$bterm getBBox]
            set placed [list [expr {[$shape xMin] + [$die xMin]}] [expr {[$shape yMin] + [$die yMin]}] \
              [expr {[$shape xMax] + [$die xMin]}] [expr {[$shape yMax] + [$die yMin]}]]
            if {$placed ne [list [$port xMin] [$port yMin] [$port xMax] [$port yMax]]} {
              incr moved
              if {$moved <= 5} {
                fail "pin [$mterm getName] of [file tail $lef] is not where the block's port is"
              }
            }
          }
        }
      }
      if {$moved > 5} {
        fail "[expr {$moved - 5}] more pins of [file tail $lef] are not where the block's ports are"
      }
      set obstructions {}
      foreach box [$macro getObstructions] {
        dict incr obstructions [[$box getTechLayer] getName]
      }
      puts "views: [file tail $lef] has $signal signal pins and obstructions on [join [lsort [dict keys $obstructions]] {, }]"
    }
    finish
  }

  sdc {
    # Port budgets are resolved against the built tree at every corner, so the
    # reference register is the one nearest the mean arrival at all three
    set mode $::env(VIEWS_MODE)
    read_corners {slow typ fast}
    read_db $results/6_final.odb
    read_spef $out/txenc_nom.spef
    set ::clock_tree_built 1
    source $::env(VIEWS_SDC_$mode)
    write_sdc $out/txenc_$mode.raw.sdc

    # The written drivers name the slow library, which a typical or fast
    # session lacks, so the cell is left to be found in whichever is read
    set in [open $out/txenc_$mode.raw.sdc]
    set text [read $in]
    close $in
    set out_file [open $out/txenc_$mode.sdc w]
    puts -nonewline $out_file [regsub -all -- {-library \S+ } $text {}]
    close $out_file
    file delete $out/txenc_$mode.raw.sdc
    finish
  }

  model {
    # One corner alone, so that each view keeps its own clock-to-output, and
    # with sign-off's extraction of that corner. The constraints are the resolved functional ones without the port drivers,
    # which would count into every arc, with the tree propagated, no source
    # latency and no derate, because the chip derates the model's arcs itself.
    set corner $::env(VIEWS_CORNER)
    read_corners $corner
    read_db $results/6_final.odb
    read_spef $::env(VIEWS_SPEF_$corner)
    file mkdir $out/work
    sdc_without $out/txenc_func.sdc $out/work/model_$corner.sdc set_driving_cell
    read_sdc $out/work/model_$corner.sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    unset_timing_derate
    write_timing_model -library_name txenc_$corner -cell_name txenc $out/txenc_$corner.lib
    finish
  }

  arcs {
    # Each model read in the timer, then its arcs compared across corners at
    # the first point of each table (no slew, the least load)
    set corners {slow typ fast}
    foreach corner $corners {
      if {[catch {read_liberty $out/txenc_$corner.lib} message]} {
        fail "txenc_$corner.lib does not read: $message"
      } elseif {![llength [get_lib_cells -quiet txenc_$corner/txenc]]} {
        fail "txenc_$corner.lib holds no cell txenc"
      }
      set arcs($corner) [liberty_arcs $out/txenc_$corner.lib]
      puts "views: txenc_$corner.lib has [dict size $arcs($corner)] pins with arcs"
    }

    # A few ports of each interface
    set samples {
      fr_valid setup_rising late rise_constraint
      st_strobe setup_rising late rise_constraint
      pc_ready setup_rising late rise_constraint
      apb_psel setup_rising late rise_constraint
      fr_valid hold_rising late rise_constraint
      pc_ready hold_rising late rise_constraint
      fr_ready[0] rising_edge late cell_rise
      pc_valid rising_edge late cell_rise
      pc_valid rising_edge early cell_rise
      apb_prdata[0] rising_edge late cell_rise
      bist_dout[0] rising_edge late cell_rise
      core_clk max_clock_tree_path late cell_rise
      core_clk min_clock_tree_path late cell_rise
    }
    foreach {pin type side table} $samples {
      set row {}
      foreach corner $corners {
        lappend row [arc_value $arcs($corner) $pin $type $side $table]
      }
      puts [format "views: arc %-14s %-19s %-5s %-15s slow %s typ %s fast %s" $pin $type $side $table {*}$row]
    }

    # Every clock-to-output is slowest at the slow corner, which a model
    # written with several corners loaded would not show
    set outputs 0
    set reversed {}
    dict for {pin pin_arcs} $arcs(slow) {
      foreach table {cell_rise cell_fall} {
        set slow [arc_value $arcs(slow) $pin rising_edge late $table]
        set typ [arc_value $arcs(typ) $pin rising_edge late $table]
        set fast [arc_value $arcs(fast) $pin rising_edge late $table]
        if {$slow eq "-"} continue
        incr outputs
        if {$typ eq "-" || $fast eq "-" || !($slow > $typ && $typ > $fast)} {
          lappend reversed "$pin $table $slow $typ $fast"
        }
      }
    }
    puts "views: $outputs clock-to-output tables, [llength $reversed] not ordered slow > typ > fast"
    if {!$outputs || [llength $reversed]} {
      fail "clock-to-output not ordered by corner, such as [lindex $reversed 0]"
    }
    finish
  }

  check {
    # The netlist and plain constraints as the chip reads them: kit Liberty
    # at the slow and fast corners, the extracted parasitics and none of the
    # sign-off command's procedures
    set mode $::env(VIEWS_MODE)
    foreach lef $::env(VIEWS_LEFS) {
      read_lef $lef
    }
    read_corners {slow fast}
    read_verilog $out/txenc.v
    link_design txenc
    read_spef $out/txenc_nom.spef
    if {[info commands at_mean_arrival] ne ""} {
      fail "the sign-off procedures are loaded, so the read-back proves nothing"
    }
    if {[catch {read_sdc $out/txenc_$mode.sdc} message]} {
      fail "txenc_$mode.sdc does not read back: $message"
    }
    check_setup -verbose
    report_checks -path_delay max -format end -group_path_count 3
    report_checks -path_delay min -format end -group_path_count 3
    foreach corner {slow fast} {
      puts [format "views: %s at the %s corner: worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" \
        $mode $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
    }
    finish
  }

  default {
    error "views: unknown step $step"
  }
}
