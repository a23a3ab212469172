# ============================================================================
# spare_start.tcl : timing of the start layout before the spares
# ============================================================================

source [file dirname [info script]]/../eco_load.tcl

# The start layout's own extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner $::env(START_SPEF_DIR)/final_$corner.spef
}
report_slacks start
