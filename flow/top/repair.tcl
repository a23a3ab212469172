# ============================================================================
# repair.tcl : timing repair of orc_top behind the clock trees
# ============================================================================

source [file dirname [info script]]/load.tcl
read_timing_libraries
read_db $::env(TOP_BUILD)/cts.odb

# The port delays count from the mean clock arrival, which the constraints
# take from the built trees once this flag is set.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
load_wire_values
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use_cells

set reports $::env(TOP_BUILD)/reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/repair_before.rpt
report_worst_slack -min -digits 3 >> $reports/repair_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at slow and hold at fast and
# slow. SRAM data and mask inputs need a margin on hold.
set cells_before [llength [get_cells *]]
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
puts "repair: [expr {[llength [get_cells *]] - $cells_before}] cells added"
report_design_area > $reports/repair_area.rpt
report_wns -digits 3 > $reports/repair_slack.rpt
report_tns -digits 3 >> $reports/repair_slack.rpt
report_worst_slack -max -digits 3 >> $reports/repair_slack.rpt
report_worst_slack -min -digits 3 >> $reports/repair_slack.rpt
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_limits.rpt
report_clock_latency -digits 3 > $reports/repair_latency.rpt

write_verilog $::env(TOP_BUILD)/repair.v
write_def $::env(TOP_BUILD)/repair.def
write_db $::env(TOP_BUILD)/repair.odb
