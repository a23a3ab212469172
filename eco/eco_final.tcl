# ============================================================================
# eco_final.tcl : fill, views and extracted timing after the ECO
# ============================================================================

source [file dirname [info script]]/eco_load.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only, because the kit's decap cells break its Metal1 spacing.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

set banned [banned_count]
if {$banned > 0} {
  error "$banned banned instances in the final layout"
}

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
# Each corner's rules carry its spread and the new Metal2 to Metal5 scale.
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
