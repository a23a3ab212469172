# ============================================================================
# cts.tcl : clock trees of orc_top
# ============================================================================

source [file dirname [info script]]/load.tcl
read_timing_libraries
read_db $::env(TOP_BUILD)/place.odb
read_sdc $::env(TOP_SDC)
load_wire_values
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold 8
# sinks at most. The tiles' clock pins count as sinks with the insertion
# delay that their timing views give.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)

# A clock of a few registers can be left with no buffer at its port, which
# sign-off counts as no tree.
set block [ord::get_db_block]
foreach clock {clk rp_clk} {
  set net [[$block findBTerm $clock] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      incr bare
    }
  }
  if {$bare} {
    puts "cts: $clock drives $bare pins straight from its port"
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$net getName] \
      -buffer_name ${clock}_root -net_name ${clock}_root
  }
}

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set reports $::env(TOP_BUILD)/reports
report_clock_latency -include_internal_latency -digits 3 > $reports/cts_latency.rpt
report_clock_skew -setup -include_internal_latency -digits 3 > $reports/cts_skew.rpt
report_clock_skew -hold -include_internal_latency -digits 3 >> $reports/cts_skew.rpt
report_wns -digits 3 > $reports/cts_slack.rpt
report_tns -digits 3 >> $reports/cts_slack.rpt
report_worst_slack -min -digits 3 >> $reports/cts_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt

write_def $::env(TOP_BUILD)/cts.def
write_db $::env(TOP_BUILD)/cts.odb
