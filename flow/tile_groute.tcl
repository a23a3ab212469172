# ============================================================================
# tile_groute.tcl : port diodes and global route of the tile
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile_setup.tcl

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Port diodes
# ----------------------------------------------------------------------------
# The tile's abstract carries no antenna areas, so the top cannot see the
# gates behind the tile's inputs when it routes to them. Each input gets a
# diode in the row beside its pin, which the tile's own wire joins.
set diode [[ord::get_db] findMaster $::env(DIODE_CELL)]
set row_y [[$block getCoreArea] yMin]
set diodes 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set box [$term getBBox]
  set inst [odb::dbInst_create $block $diode "port_diode_$diodes"]
  $inst setLocation [$box xMin] $row_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
puts "groute: $diodes port diodes"

connect_supplies
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal2 and Metal3 keep back most capacity, since crowding there slows the
# detailed route more than a longer way round on the upper layers. Any
# overflow stops the stage.
set_global_routing_layer_adjustment Metal2 $::env(GR_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GR_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GR_ADJUST_UPPER)
global_route -congestion_report_file $reports/groute.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
# The routes lengthen the wires into the banks' data inputs beyond the
# placement's estimate, which costs those inputs hold. Repair runs again on
# the routes with the test controls free, and the cells it moves are
# routed again.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3                 > $reports/groute.before.rpt
report_worst_slack -min -digits 3                 >> $reports/groute.before.rpt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement
global_route -congestion_report_file $reports/groute.congestion.rpt -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]

estimate_parasitics -global_routing
report_worst_slack -max -digits 3                 > $reports/groute.wns.rpt
report_tns -max -digits 3                         >> $reports/groute.wns.rpt
set slacks [open $reports/groute.wns.rpt a]
foreach corner {slow fast} {
  puts $slacks [format "worst slack min %s %.3f" $corner [sta::worst_slack -min -corner $corner]]
}
close $slacks
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -corner slow -fields {slew capacitance fanout} -digits 3 > $reports/groute.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute.drv.rpt

write_guides  $::env(OUT_GUIDE)
write_db      $::env(OUT_ODB)
write_def     $::env(OUT_DEF)
