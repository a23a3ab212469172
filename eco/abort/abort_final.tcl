# ============================================================================
# abort_final.tcl : views and extracted timing of the metal-only ECO
# ============================================================================

source [file dirname [info script]]/../eco_load.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The fill of the spare tile stays in place, so none is added here.
check_placement
set banned [banned_count]
if {$banned > 0} {
  error "$banned banned instances in the final layout"
}
write_db      $::env(OUT_ODB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
foreach corner {slow fast typ} {
  extract_parasitics -ext_model_file $::env(RULES_DIR)/extraction_$corner.rules
  write_spef $::env(OUT_SPEF_DIR)/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT_SPEF_DIR)/final_$corner.spef
}
report_slacks final
report_clock_latency -digits 3 > $reports/final.latency.rpt
