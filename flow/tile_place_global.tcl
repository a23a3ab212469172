# ============================================================================
# tile_place_global.tcl : first global placement of the tile
# ============================================================================

source $::env(FLOW_DIR)/tile_setup.tcl

# Placement and repair time the shift paths too, at the functional period,
# so the test controls are left free.
unset_case_analysis [get_ports {scan_en scan_mode}]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The cells fill about a third of the rows that the banks leave, so a target
# density of 0.55 keeps related logic together without crowding the
# routes at the banks' pin edges.
global_placement -timing_driven -density 0.55

estimate_parasitics -placement
report_worst_slack -max -digits 3

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
