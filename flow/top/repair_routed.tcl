# ============================================================================
# repair_routed.tcl : repair of orc_top on its extracted wires
# ============================================================================

source [file dirname [info script]]/load.tcl
read_timing_libraries

# A second pass starts from the first one's database, under names of its own.
set from [expr {[info exists ::env(ROUTED_FROM)] ? $::env(ROUTED_FROM) : "route"}]
set to   [expr {[info exists ::env(ROUTED_TO)] ? $::env(ROUTED_TO) : "repair_routed"}]
set tag  [expr {[info exists ::env(ROUTED_TAG)] ? $::env(ROUTED_TAG) : "routed"}]
read_db $::env(TOP_BUILD)/$from.odb

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
load_wire_values
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  extract_parasitics -ext_model_file $::env(TOP_BUILD)/extraction_$corner.rules
  write_spef $::env(TOP_BUILD)/${tag}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_BUILD)/${tag}_$corner.spef
}

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set broken [expr {[string trim $limits] ne ""}]

set summary [open $reports/${tag}_slack.rpt w]
puts $summary [format "setup worst %.3f margin %.3f" $setup $::env(SETUP_MARGIN)]
puts $summary [format "hold  worst %.3f margin %.3f" $hold $::env(HOLD_MARGIN)]
foreach corner {slow fast} {
  puts $summary [format "hold  worst %.3f at %s" [sta::worst_slack -min -corner $corner] $corner]
}
puts $summary "limits [expr {$broken ? {broken} : {met}}]"
close $summary
report_checks -path_delay max -group_path_count 10 -corner slow -digits 3 > $reports/${tag}_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 3 > $reports/${tag}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${tag}_limits.rpt

# ----------------------------------------------------------------------------
# Nothing to repair
# ----------------------------------------------------------------------------
# The routed database is copied as it is, since extraction has already
# changed the one in this session.
if {$setup >= $::env(SETUP_MARGIN) && $hold >= $::env(HOLD_MARGIN) && !$broken} {
  puts "routed repair: margins met, $from.odb kept"
  file copy -force $::env(TOP_BUILD)/$from.odb $::env(TOP_BUILD)/$to.odb
  file copy -force $::env(TOP_BUILD)/$from.def $::env(TOP_BUILD)/$to.def
  exit
}

# ----------------------------------------------------------------------------
# Cell records
# ----------------------------------------------------------------------------
proc cell_record {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_record $inst]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup repair keeps cells in place, so that only buffers and resized cells
# need legalizing.
set_global_routing_layer_adjustment Metal2 $::env(GR_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GR_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GR_ADJUST_UPPER)
global_route -start_incremental

unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

# Setup repair can leave a small buffer on a long routed wire. Where the
# constraints bound transition below the library's tables, the limits are
# repaired once more behind it.
if {[info exists ::env(LIMITS_LAST)] && $::env(LIMITS_LAST) eq "1"} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
global_connect

# ----------------------------------------------------------------------------
# Placement of changed cells
# ----------------------------------------------------------------------------
# Unchanged cells are locked while the legalizer runs, so that only new and
# resized cells move.
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_record $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# The nets of changed cells lose their detailed wires, so that the router
# lays them again from the new guides.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "routed repair: [llength $changed] cells changed, [dict size $nets] nets touched,\
  $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/${tag}_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
set violations [check_antennas -report_file $reports/${tag}_antenna.rpt]
puts "routed repair: $violations antenna violations"
if {$violations > 0} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  detailed_placement
  check_placement
  detailed_route -output_drc $reports/${tag}_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 -verbose 1
  set violations [check_antennas -report_file $reports/${tag}_antenna.rpt]
  puts "routed repair: $violations antenna violations after their repair"
}

write_def $::env(TOP_BUILD)/$to.def
write_db $::env(TOP_BUILD)/$to.odb
