# ============================================================================
# load.tcl : views, libraries and kit settings of the top stages
# ============================================================================

set_thread_count $::env(THREADS)
source $::env(KIT_SETTINGS)

proc read_views {} {
  foreach lef $::env(TOP_LEFS) {
    read_lef $lef
  }
}

proc read_timing_libraries {} {
  define_corners slow fast
  foreach lib $::env(TOP_LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(TOP_LIBS_FAST) {
    read_liberty -corner fast $lib
  }
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------
# The platform's values, with the capacitance of Metal2 to Metal5 and of the
# averaged wires scaled by the kit setting.
proc load_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} \
           $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $::wire_cap_scale}]
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} \
                 $line -> kind resistance capacitance]} {
      set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $::wire_cap_scale}]
    }
  }
  close $rc_file
}
