# ============================================================================
# tile_abstract.tcl : abstract and timing view of the routed tile
# ============================================================================
# One corner a session, since a session with several gives every view the
# slow corner's clock-to-output.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile_setup.tcl

read_spef $::env(SPEF)
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(OUT_LIB)

# The tile blocks every layer it routes on over its whole outline.
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
