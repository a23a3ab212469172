# ============================================================================
# eco_route.tcl : detailed route and antenna repair after the ECO
# ============================================================================

source [file dirname [info script]]/eco_load.tcl

set bottom $::env(ROUTE_BOTTOM_LAYER)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Wires of untouched nets are kept, and the nets that lost theirs are laid
# from the incremental guides.
detailed_route -output_drc $reports/route.drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer TopMetal1 -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set violations [check_antennas -report_file $reports/route.antenna_first.rpt]
puts "route: $violations antenna violations after the first route"
if {$violations > 0} {
  set before [cell_records]
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  connect_supplies
  legalize_changed $before
  detailed_route -output_drc $reports/route.drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer TopMetal1 -verbose 1
}
set violations [check_antennas -report_file $reports/route.antenna.rpt]
puts "route: $violations antenna violations"

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
