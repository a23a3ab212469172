# ============================================================================
# tile_place_detail.tcl : legal placement and placed timing of the tile
# ============================================================================

source $::env(FLOW_DIR)/tile_setup.tcl

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Placed timing, slow corner
# ----------------------------------------------------------------------------
# Timed in functional mode, as sign-off reads it.
check_constraints
set reports $::env(REPORT_DIR)
estimate_parasitics -placement

report_worst_slack -max -digits 3                       > $reports/place.wns.rpt
report_tns -max -digits 3                               >> $reports/place.wns.rpt
report_worst_slack -min -digits 3                       >> $reports/place.wns.rpt
report_design_area                                      >> $reports/place.wns.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3          > $reports/place.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/place.hold.rpt
report_failing_paths -format tsv -slack_max 0.87 -file $reports/place.failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place.drv.rpt

write_db      $::env(OUT_ODB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
