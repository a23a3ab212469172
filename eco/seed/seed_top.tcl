# ============================================================================
# seed_top.tcl : kit-update top read with the new tile abstract
# ============================================================================

set_thread_count $::env(THREADS)

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
write_db $::env(OUT_ODB)
