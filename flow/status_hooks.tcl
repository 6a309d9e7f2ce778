# Rev B cells of the reserved STATUS bits held as synthesized
# Dead-logic removal takes the unread clear decodes, and tie repair gives each
# tie load a new cell and later merges neighbouring ties, so the metal-only
# change would find neither. The twelve cells and the four tie nets are put
# under dont_touch before the floorplan's first step.

set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {![regexp {^u_regs\.gen_hook\\?\[\d\\?\]\.u_hook\.u_(tie|read|clear)$} [$inst getName] -> kind]} continue
  $inst setDoNotTouch 1
  incr held
  if {$kind eq "tie"} {
    [[$inst findITerm L_LO] getNet] setDoNotTouch 1
  }
}
if {$held != 12} {
  error "status_hooks: found $held of the 12 STATUS hook cells"
}
puts "status_hooks: 12 cells and 4 tie nets under dont_touch"
