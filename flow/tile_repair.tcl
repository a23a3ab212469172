# ============================================================================
# tile_repair.tcl : setup and hold repair behind the clock tree
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/tile_setup.tcl

# Shift paths from each flop to the next one's scan input are short, so the
# test controls are left free and those paths get hold repair too.
unset_case_analysis [get_ports {scan_en scan_mode}]

set reports $::env(REPORT_DIR)
estimate_parasitics -placement
report_worst_slack -max -digits 3                 > $reports/repair.before.rpt
report_worst_slack -min -digits 3                 >> $reports/repair.before.rpt

# ----------------------------------------------------------------------------
# Limits and setup
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Slow and fast views of cells and banks are both loaded, so hold is
# repaired at both corners. The banks' data and mask inputs need about 1 ns
# of hold at the slow corner, which the margin covers against extraction.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

detailed_placement
check_placement

# Area of the cells that hold repair added, against all standard cells.
set dbu [$block getDbUnitsPerMicron]
set hold_area 0.0
set hold_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set share [open $reports/repair.hold.rpt w]
puts $share [format "hold cells      %d" $hold_cells]
puts $share [format "hold area_um2   %.0f" $hold_area]
puts $share [format "cell area_um2   %.0f" $cell_area]
puts $share [format "hold share_pct  %.2f" [expr {100.0 * $hold_area / $cell_area}]]
close $share

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_worst_slack -max -digits 3                 > $reports/repair.wns.rpt
report_tns -max -digits 3                         >> $reports/repair.wns.rpt
set slacks [open $reports/repair.wns.rpt a]
foreach corner {slow fast} {
  puts $slacks [format "worst slack min %s %.3f" $corner [sta::worst_slack -min -corner $corner]]
}
close $slacks
report_design_area                                >> $reports/repair.wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -corner slow -fields {slew capacitance fanout} -digits 3 > $reports/repair.setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 3 > $reports/repair.hold.fast.rpt
report_checks -path_delay min -group_path_count 20 -corner slow -digits 3 > $reports/repair.hold.slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair.drv.rpt

write_db      $::env(OUT_ODB)
write_def     $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
