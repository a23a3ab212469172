# ============================================================================
# tile_setup.tcl : libraries, wires and layers of every tile stage
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# The slow corner, unless a stage names the Liberty of another.
if {[info exists ::env(CORNER_LIBS)]} {
  set libs $::env(CORNER_LIBS)
} else {
  set libs [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIBS)]
}
foreach lib $libs {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Kit settings
# ----------------------------------------------------------------------------
source $::env(KIT_SETTINGS)

set_dont_use $dont_use_cells

# The kit's wire values are read in a scratch interpreter, so that the
# capacitance of Metal2 to Metal5, and of the averaged signal and clock wires
# that run on them, takes the kit setting's scale.
set rc_reader [interp create]
$rc_reader eval {
  proc set_layer_rc {args} { lappend ::calls [list set_layer_rc {*}$args] }
  proc set_wire_rc {args} { lappend ::calls [list set_wire_rc {*}$args] }
}
$rc_reader eval [list source $::env(PLATFORM_DIR)/setRC.tcl]
set rc_calls [$rc_reader eval {set ::calls}]
interp delete $rc_reader

foreach call $rc_calls {
  set layer [lindex $call [expr {[lsearch -exact $call -layer] + 1}]]
  set scaled [expr {[lindex $call 0] eq "set_wire_rc" || $layer in {Metal2 Metal3 Metal4 Metal5}}]
  set at [lsearch -exact $call -capacitance]
  if {$scaled && $at >= 0} {
    lset call [expr {$at + 1}] [expr {[lindex $call [expr {$at + 1}]] * $wire_cap_scale}]
  }
  {*}$call
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# A stage starts from the database of the stage before it, the floorplan from
# the netlist.
if {[info exists ::env(IN_DEF)]} {
  read_def $::env(IN_DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A stage stops on any warning from the constraints, such as a name that
# matches nothing or an exception without paths.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA} $sdc_messages]} {
  error "the constraints read with warnings"
}

# Once the chains are stitched, a stage also stops on any endpoint, clock
# pin or output that the constraints leave untimed. rst_n has no input
# delay, as its set_max_delay bounds it, so input delays are not asked for.
proc check_constraints {} {
  with_output_to_variable gaps {
    check_setup -verbose -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
  }
  if {[string trim $gaps] ne ""} {
    puts $gaps
    error "the constraints leave paths untimed"
  }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
if {[llength [[ord::get_db_block] getRows]]} {
  set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
}
