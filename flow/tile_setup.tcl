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

# The slow corner, unless a stage names the Liberty of another. Stages from
# the clock tree on load the fast corner beside it, so that hold is repaired
# at both.
if {[info exists ::env(CORNER_LIBS)]} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
} elseif {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
  }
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
# A stage starts from the database of the stage before it, as DEF where an
# OpenROAD script comes in between, and the floorplan from the netlist.
if {[info exists ::env(IN_ODB)]} {
  read_db $::env(IN_ODB)
} elseif {[info exists ::env(IN_DEF)]} {
  read_def $::env(IN_DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A stage stops on any warning from the constraints, such as a name that
# matches nothing or an exception without paths. Stages behind the clock
# tree set ::clock_tree_built first, so that the port delays count from the
# tree's mean arrival, and the tree stage reads them again once it is built.
set sdc_file $::env(SDC_FILE)

proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING STA} $messages]} {
    error "the constraints read with warnings"
  }
}
read_constraints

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
# Supplies
# ----------------------------------------------------------------------------
# The connection rules do not pass through DEF, so the grid stage and every
# stage that adds cells after it join the supply pins here. The banks' array
# supply VDDARRAY! runs on VDD with their periphery.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
if {[llength [[ord::get_db_block] getRows]]} {
  set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
}
