# ============================================================================
# abort_route.tcl : detailed route of the rewired spare nets
# ============================================================================

source [file dirname [info script]]/../eco_load.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Untouched nets keep their wires. Antennas are reported and not repaired,
# since a diode would be a new instance in a metal-only change.
set bottom $::env(ROUTE_BOTTOM_LAYER)
detailed_route -output_drc $reports/route.drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer TopMetal1 -verbose 1

set violations [check_antennas -report_file $reports/route.antenna.rpt]
puts "abort route: $violations antenna violations"

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
