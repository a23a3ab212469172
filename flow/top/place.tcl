# ============================================================================
# place.tcl : global and detailed placement of orc_top
# ============================================================================

source [file dirname [info script]]/load.tcl
read_timing_libraries
read_db $::env(TOP_BUILD)/grid.odb

# A warning from the constraints, such as a name that matches nothing, stops
# the stage.
utl::teeStringBegin
read_sdc $::env(TOP_SDC)
if {[regexp {WARNING STA} [utl::teeStringEnd]]} {
  error "the constraints read with warnings"
}
load_wire_values
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Band zones
# ----------------------------------------------------------------------------
# The band lies between the tile rows. The intake keeps to the west pins, and
# the labeler to the rows between the box banks, east of frontier bank 1.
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
set intake_x1 [expr {[$die xMin] + round($::env(INTAKE_WIDTH) * $dbu)}]
set labeler_x0 [[lindex $frontier1 1] xMax]

# Cells of a module stay in their zone. A guide
# that would hold a module's registers without its logic pulls the two apart,
# so a netlist whose gates carry no module path gets no guide.
proc guide {module x0 y0 x1 y1} {
  set members {}
  set gates 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[regexp "^${module}\[./\]" [$inst getName]] && [$master isCore]} {
      lappend members $inst
      if {![regexp {^sg13g2_(s?df|s?lgcp)} [$master getName]]} {
        incr gates
      }
    }
  }
  if {$gates == 0} {
    puts "guide: $module skipped, its gates carry no module path"
    return
  }
  set region [odb::dbRegion_create $::block $module]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $module]
  foreach inst $members {
    $group addInst $inst
  }
  puts "guide: [llength $members] cells of $module in [expr {$x0 / $::dbu}]\
        [expr {$y0 / $::dbu}] [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}]"
}

guide u_intake  [$die xMin] $band_y0 $intake_x1     $band_y1
guide u_labeler $labeler_x0 $band_y0 [$die xMax]    $band_y1

# Buffers that global placement adds join no group and are kept out of the
# zones, far from their nets. A buffer or inverter joins a group when every
# cell on its nets, but blocks and other such buffers, is of that group. The
# buffers of the timing repair are left where the repair put them.
proc buffer_group {inst} {
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      set master [$neighbour getMaster]
      set group [$neighbour getGroup]
      if {$neighbour eq $inst || ![$master isCore]} {
        continue
      }
      if {$group eq "NULL"} {
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          continue
        }
        return NULL
      }
      if {[lsearch -exact $groups $group] < 0} {
        lappend groups $group
      }
    }
  }
  return [expr {[llength $groups] == 1 ? [lindex $groups 0] : "NULL"}]
}

proc adopt_buffers {} {
  set adopted 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set group [buffer_group $inst]
      if {$group ne "NULL"} {
        $group addInst $inst
        incr adopted
        set found 1
      }
    }
  }
  puts "guide: $adopted buffers joined a group"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source [file dirname [info script]]/chains.tcl

# With every scan input driven, no endpoint, clock pin or output may be left
# untimed. rst_n and rp_rst_n are bounded by set_max_delay, not input delays.
# A tile input that its model gives no check, such as rst_n, counts as timed
# when a set_max_delay reaches it.
with_output_to_variable gaps {
  check_setup -verbose -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
}
set untimed {}
foreach line [split $gaps "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match *:* $pin] || [string match "There are*" $pin]} {
    continue
  }
  set pins [get_pins -quiet $pin]
  if {[llength $pins] && [get_property [get_cells -of_objects $pins] ref_name] eq $::env(TILE_DESIGN)} {
    with_output_to_variable bound {
      report_checks -path_delay max -to $pins -format end
    }
    if {[string match "*group path delay*" $bound]} {
      continue
    }
  }
  lappend untimed $pin
}
if {[llength $untimed] || [regexp {loop|generated} $gaps]} {
  puts $gaps
  error "the constraints leave paths untimed: [lrange $untimed 0 7]"
}

# Every switching port gets a buffer of its own, so that repairs inside leave
# the port's load and drive as the budgets assume. The test controls are held
# by case analysis in this mode, so their nets are buffered only with
# -case_ports.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
adopt_buffers
detailed_placement

estimate_parasitics -placement
repair_timing -setup
repair_design -case_ports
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

write_verilog $::env(TOP_BUILD)/place.v
write_def $::env(TOP_BUILD)/place.def
write_db $::env(TOP_BUILD)/place.odb
