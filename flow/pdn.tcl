# Power grid: TopMetal1 north-south over everything, Metal5 east-west over the SRAMs

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# The Metal1 rails join the TopMetal1 straps by via stacks, which leaves
# Metal5 to the signals between the macros. Metal5 straps there would also be
# cut by every macro, and the cut ends leave rails that pdngen cannot join
# (PDN-0179). The block has no ring: the chip's grid lands on the TopMetal1
# straps, which are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 18.9 -spacing 20.0

# Via stacks from the rails to the straps
# At the floorplan each stack is as wide as its strap, twelve cuts. Built
# again for routing (route_capacity.tcl), it takes two: the wide stacks stand
# at every second rail under every strap and close about 13% of the Metal2
# and Metal4 tracks to wires running north and south, while a two-cut stack
# closes one or two. A stack carries a few microamperes, and the technology
# LEF allows 0.4 mA a cut on Via1 to Via4.
if {[info exists ::routing_grid]} {
  add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
} else {
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
}

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up as north-south Metal4 stripes.
# Metal5 straps cross them at a pitch of 30 um, so every 38.8 um band of the
# periphery stripes at the pin edge is crossed by a strap of each net.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_2048x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 30.0 -offset 4.0 -spacing 12.8
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
