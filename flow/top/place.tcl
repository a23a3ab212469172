# ============================================================================
# place.tcl : global and detailed placement of orc_top
# ============================================================================

source [file dirname [info script]]/load.tcl
read_timing_libraries
read_db $::env(TOP_BUILD)/grid.odb
read_sdc $::env(TOP_SDC)
load_wire_values
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Band zones
# ----------------------------------------------------------------------------
# The band lies between the tile rows; the intake keeps west of frontier
# bank 0 and the labeler east of the middle of frontier bank 1.
proc macro_boxes {master_pattern} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend boxes [list [$inst getName] [$inst getBBox]]
    }
  }
  return [lsort -index 0 $boxes]
}

set die [$block getDieArea]
set band_y0 [$die yMin]
set band_y1 [$die yMax]
foreach entry [macro_boxes $::env(TILE_DESIGN)] {
  set box [lindex $entry 1]
  if {[$box yMin] == [$die yMin]} {
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  } else {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  }
}
lassign [macro_boxes RM_IHPSG13_2P_*] frontier0 frontier1
set intake_x1 [[lindex $frontier0 1] xMin]
set labeler_x0 [[lindex $frontier1 1] xCenter]

# Cells of a module stay in their zone, which other cells may share.
proc guide {module x0 y0 x1 y1} {
  set region [odb::dbRegion_create $::block $module]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $module]
  set count 0
  foreach inst [$::block getInsts] {
    if {[regexp "^${module}\[./\]" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "guide: no cells of $module"
  }
  puts "guide: $count cells of $module in [expr {$x0 / $::dbu}] [expr {$y0 / $::dbu}]\
        [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}]"
}

guide u_intake  [$die xMin] $band_y0 $intake_x1     $band_y1
guide u_labeler $labeler_x0 $band_y0 [$die xMax]    $band_y1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
report_design_area > $reports/place_area.rpt
report_wns -digits 3 > $reports/place_slack.rpt
report_tns -digits 3 >> $reports/place_slack.rpt
report_worst_slack -min -digits 3 >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

write_def $::env(TOP_BUILD)/place.def
write_db $::env(TOP_BUILD)/place.odb
