# ============================================================================
# extract.tcl : parasitics of each corner from the routed DEF
# ============================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Each corner's rules hold the kit's spread and the kit update's scale
define_process_corner -ext_model_index 0 X
foreach corner $::env(HANDOFF_CORNERS) {
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES_DIR)/extraction_$corner.rules
  write_spef $::env(HANDOFF_SPEF_PREFIX)_$corner.spef
}
