# East edge of the interleaver banks and top of the tone-table macros, in database units
proc street_bounds {block} {
  set interleaver_east 0
  set tables_top 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match *u_bank* [$inst getName]]} {
      set interleaver_east [expr {max($interleaver_east, [$box xMax])}]
    } else {
      set tables_top [expr {max($tables_top, [$box yMax])}]
    }
  }
  return [list $interleaver_east $tables_top]
}
