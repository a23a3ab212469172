# ============================================================================
# groute.tcl : tile pin diodes and global route of orc_top
# ============================================================================

source [file dirname [info script]]/load.tcl
read_timing_libraries
read_db $::env(TOP_BUILD)/repair.odb

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
load_wire_values
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(TOP_BUILD)/reports

# ----------------------------------------------------------------------------
# Diodes at the tile edges
# ----------------------------------------------------------------------------
# The tile's abstract carries no antenna areas, so the antenna check cannot
# see the gates behind its inputs or the driver behind its outputs. Every
# tile input gets a diode beside its pin, and every gate that a tile output
# drives gets one beside it.
set diode [[ord::get_db] findMaster $::env(DIODE_CELL)]
set diodes 0

proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode "tile_diode_$diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne $::env(TILE_DESIGN)} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$inst getMaster] isCore]} {
        set box [$inst getBBox]
        add_diode $net [$box xMax] [$box yMin]
      }
    }
  }
}
puts "groute: $diodes diodes at the tile edges"

global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Lower layers are derated most, since crowding on Metal2 slows detailed
# routing more than a longer way round on the upper layers.
set_global_routing_layer_adjustment Metal2 $::env(GR_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GR_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GR_ADJUST_UPPER)
file delete -force $reports/groute_congestion.rpt
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Tile channel
# ----------------------------------------------------------------------------
# The south-edge signals reach the band only through the channel between the
# tile columns, so its crowded gcells are counted on their own.
set centre_x [[$block getDieArea] xCenter]
set channel_x0 [[$block getDieArea] xMin]
set channel_x1 [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_DESIGN)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $centre_x} {
    set channel_x0 [expr {max($channel_x0, [$box xMax])}]
  } else {
    set channel_x1 [expr {min($channel_x1, [$box xMin])}]
  }
}
# The router writes its congestion report only where a gcell edge is over
# capacity, so no report means none is.
set crowded 0
if {[file exists $reports/groute_congestion.rpt]} {
  set congestion [open $reports/groute_congestion.rpt]
  foreach line [split [read $congestion] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), [-0-9.]+\) - \(([-0-9.]+), [-0-9.]+\)} $line -> x0 x1]
        && $x1 * $dbu > $channel_x0 && $x0 * $dbu < $channel_x1} {
      incr crowded
    }
  }
  close $congestion
}
set channel [open $reports/groute_channel.rpt w]
puts $channel "channel_um [expr {($channel_x1 - $channel_x0) / double($dbu)}]"
puts $channel "crowded_gcells $crowded"
close $channel
puts "groute: $crowded crowded gcells in the tile channel"

estimate_parasitics -global_routing
report_wns -digits 3 > $reports/groute_slack.rpt
report_tns -digits 3 >> $reports/groute_slack.rpt
report_worst_slack -max -digits 3 >> $reports/groute_slack.rpt
report_worst_slack -min -digits 3 >> $reports/groute_slack.rpt
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/groute_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_limits.rpt

write_guides $::env(TOP_BUILD)/groute.guide
write_def $::env(TOP_BUILD)/groute.def
write_db $::env(TOP_BUILD)/groute.odb
