# ============================================================================
# tile_route.tcl : detailed route and antenna repair of the tile
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile_setup.tcl

set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/route.drc.rpt \
  -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes that the repair adds are legalized, and the nets they join are
# routed again.
set violations [check_antennas -report_file $reports/route.antenna_first.rpt]
puts "route: $violations antenna violations after the first route"
if {$violations > 0} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  check_placement
  detailed_route -output_drc $reports/route.drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
}
set violations [check_antennas -report_file $reports/route.antenna.rpt]
puts "route: $violations antenna violations"

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
