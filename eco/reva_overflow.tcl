# Kept for reference and outside the build. It runs at commit 4e6bb71 (release 1.2).
# Global-route overflow of a final database, routed afresh with the flow's
# settings, so that Rev A and the graft are measured the same way. The
# router skips nets that have wires, so every signal net loses its wires
# first, in this session only.

read_db $::env(OVERFLOW_DB)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -verbose -allow_congestion -congestion_report_file $::env(OVERFLOW_REPORT)
puts "reva_overflow: [file tail [file dirname $::env(OVERFLOW_DB)]]/[file tail $::env(OVERFLOW_DB)] routed afresh"
