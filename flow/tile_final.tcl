# ============================================================================
# tile_final.tcl : fill cells and routed views of the tile
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile_setup.tcl

set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only, because the kit's decap cells break its Metal1 spacing.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $::env(OUT_ODB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# Each corner is extracted with its own rules, which carry the corner's
# spread and the kit setting's scale. The typical parasitics serve the
# typical view.
define_process_corner -ext_model_index 0 X
foreach corner {slow fast typ} {
  extract_parasitics -ext_model_file $::env(RULES_DIR)/extraction_$corner.rules
  write_spef $::env(OUT_SPEF_DIR)/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT_SPEF_DIR)/final_$corner.spef
}

report_worst_slack -max -digits 3                 > $reports/final.wns.rpt
report_tns -max -digits 3                         >> $reports/final.wns.rpt
set slacks [open $reports/final.wns.rpt a]
foreach corner {slow fast} {
  puts $slacks [format "worst slack min %s %.3f" $corner [sta::worst_slack -min -corner $corner]]
}
close $slacks
report_design_area                                >> $reports/final.wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -corner slow -fields {slew capacitance fanout} -digits 3 > $reports/final.setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 3 > $reports/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.drv.rpt
report_clock_latency -digits 3                    > $reports/final.latency.rpt
report_failing_paths -format tsv -slack_max 0.87 -file $reports/final.failing.tsv
