# ============================================================================
# load.tcl : routed level with its extracted corners
# ============================================================================
# HANDOFF_CORNERS names the corners of the session. Each corner reads the
# Liberty files of HANDOFF_LIBS_<corner> and the parasitics of
# HANDOFF_SPEF_<corner>.

set ::clock_tree_built 1
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(HANDOFF_ODB)

foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A session stops on any warning from the constraints, such as a name that
# matches nothing.
proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  if {[regexp {(WARNING|ERROR) STA} $messages]} {
    error "$path read with warnings"
  }
}
