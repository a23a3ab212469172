# ============================================================================
# final.tcl : fill cells and routed views of orc_top
# ============================================================================

source [file dirname [info script]]/load.tcl
read_timing_libraries
read_db $::env(TOP_BUILD)/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "repair_routed"}].odb

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
load_wire_values
set_dont_use $dont_use_cells

set reports $::env(TOP_BUILD)/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only, because the kit's decap cells break its Metal1 spacing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_verilog $::env(TOP_BUILD)/final.v
write_def $::env(TOP_BUILD)/final.def
write_db $::env(TOP_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Each corner is extracted with its own rules, which carry the corner's
# spread and the kit setting's scale, as in the tile. The typical file is
# written but not timed here.
define_process_corner -ext_model_index 0 X
foreach corner {slow fast typ} {
  extract_parasitics -ext_model_file $::env(TOP_BUILD)/extraction_$corner.rules
  write_spef $::env(TOP_BUILD)/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_BUILD)/final_$corner.spef
}
report_design_area > $reports/final_area.rpt
report_wns -digits 3 > $reports/final_slack.rpt
report_tns -digits 3 >> $reports/final_slack.rpt
report_worst_slack -max -digits 3 >> $reports/final_slack.rpt
report_worst_slack -min -digits 3 >> $reports/final_slack.rpt
set slacks [open $reports/final_slack.rpt a]
foreach corner {slow fast} {
  puts $slacks [format "worst slack min %s %.3f" $corner [sta::worst_slack -min -corner $corner]]
}
close $slacks
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_clock_latency -include_internal_latency -digits 3 > $reports/final_latency.rpt
report_clock_skew -setup -include_internal_latency -digits 3 > $reports/final_skew.rpt
report_clock_skew -hold -include_internal_latency -digits 3 >> $reports/final_skew.rpt
