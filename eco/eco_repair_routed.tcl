# ============================================================================
# eco_repair_routed.tcl : repair on the extracted wires at the new scale
# ============================================================================
# The estimates of the repair stage read untouched nets from their old
# guides. Long ones among them can miss a slew or timing limit once their
# wires are extracted at 110%, so the routed layout is extracted, repaired,
# and the changed nets are routed again.

source [file dirname [info script]]/eco_load.tcl

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $::env(RULES_DIR)/extraction_$corner.rules
  write_spef $::env(ECO_DIR)/routed_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_DIR)/routed_$corner.spef
}
report_slacks routed.before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [cell_records]
set_global_routing_layer_adjustment Metal2 $::env(GR_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GR_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GR_ADJUST_UPPER)
global_route -start_incremental

unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

connect_supplies
legalize_changed $before
set changed [changed_cells $before]
lassign [destroy_wires $changed] touched destroyed
puts "routed repair: [llength $changed] cells changed, $touched nets touched, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $reports/routed.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set bottom $::env(ROUTE_BOTTOM_LAYER)
detailed_route -output_drc $reports/routed.drc.rpt \
  -bottom_routing_layer $bottom -top_routing_layer TopMetal1 -verbose 1
set violations [check_antennas -report_file $reports/routed.antenna.rpt]
puts "routed repair: $violations antenna violations"
if {$violations > 0} {
  set before [cell_records]
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  connect_supplies
  legalize_changed $before
  detailed_route -output_drc $reports/routed.drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer TopMetal1 -verbose 1
  set violations [check_antennas -report_file $reports/routed.antenna.rpt]
  puts "routed repair: $violations antenna violations after their repair"
}

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
