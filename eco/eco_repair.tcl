# ============================================================================
# eco_repair.tcl : setup and hold repair on the global routes
# ============================================================================

source [file dirname [info script]]/eco_load.tcl

set before [cell_records]
set_global_routing_layer_adjustment Metal2 $::env(GR_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GR_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GR_ADJUST_UPPER)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The test controls are free, so that shift paths get hold repair as in the
# flow. The delay cells are banned, so hold is padded with buffers.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
report_slacks repair.before

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves

# Setup repair rebuilds some cones of logic, and a rebuilt gate can land far
# from its driver, so limits are repaired again before hold.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

# ----------------------------------------------------------------------------
# Placement and routes
# ----------------------------------------------------------------------------
connect_supplies
legalize_changed $before
set changed [changed_cells $before]
lassign [destroy_wires $changed] touched destroyed
puts "repair: [llength $changed] cells changed, $touched nets touched, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $reports/repair.congestion.rpt -verbose

set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
report_slacks repair

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
# Hold repair names its cells hold<N>, the replaced delay cells among them.
set hold_area 0.0
set hold_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
set share [open $reports/repair.hold_cells.rpt w]
puts $share [format "hold cells      %d" $hold_cells]
puts $share [format "hold area_um2   %.0f" $hold_area]
puts $share [format "cell area_um2   %.0f" $cell_area]
puts $share [format "hold share_pct  %.2f" [expr {100.0 * $hold_area / $cell_area}]]
close $share

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
