# ============================================================================
# route.tcl : detailed route and antenna repair of orc_top
# ============================================================================

source [file dirname [info script]]/load.tcl
read_timing_libraries
read_db $::env(TOP_BUILD)/groute.odb

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
load_wire_values
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use_cells

set reports $::env(TOP_BUILD)/reports

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes that the repair adds overlap their neighbours until legalized, and
# the nets they join are routed again.
set violations [check_antennas -report_file $reports/route_antenna_first.rpt]
puts "route: $violations antenna violations after the first route"
if {$violations > 0} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  check_placement
  detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
}
set violations [check_antennas -report_file $reports/route_antenna.rpt]
puts "route: $violations antenna violations"

write_def $::env(TOP_BUILD)/route.def
write_db $::env(TOP_BUILD)/route.odb
