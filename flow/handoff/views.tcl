# ============================================================================
# views.tcl : abstract and timing model of a routed level
# ============================================================================
# One corner a session, since with several loaded the fast model takes the
# slow corner's clock-to-output and hides hold misses at the next level.

source [file dirname [info script]]/load.tcl

read_sdc $::env(HANDOFF_VIEWS_SDC)
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)

# The abstract, in the slow session only, blocks every layer the level
# uses over its whole outline.
if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
