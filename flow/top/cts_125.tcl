# ============================================================================
# cts_125.tcl : reset and clock trees of the 125 MHz top
# ============================================================================

source [file dirname [info script]]/load.tcl
read_timing_libraries
read_db $::env(TOP_BUILD)/place.odb
read_sdc $::env(TOP_SDC)
load_wire_values
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/reset_tree.tcl
estimate_parasitics -placement
set resets {}
foreach {sync prefix} {u_core_reset_sync.sync_q* core_reset_tree u_port_reset_sync.sync_q* port_reset_tree} {
  lappend resets [reset_tree_build $sync $prefix $::env(RESET_LEAF_CELL) $::env(RESET_BRANCH_CELL) \
    $::env(RESET_ROOT_CELL) $::env(RESET_FANOUT)]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold 8
# sinks at most. The tiles' clock pins count as sinks with the insertion
# delay that their timing views give. Drive 4 and up from root to leaves,
# and no inverters or copied gates, as in the tile.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -no_inverters -no_gate_clones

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

set tree_cells [dict create]
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    dict incr tree_cells [[$inst getMaster] getName]
  }
}
set cells [open $reports/cts_cells.rpt w]
dict for {master count} $tree_cells {
  puts $cells [format "%-20s %d" $master $count]
}
close $cells

set tree [open $reports/cts_reset.rpt w]
foreach reset $resets {
  puts $tree [format "reset net %s, %d sinks, %d buffers removed, %d added, %d levels" {*}$reset]
}
close $tree

write_def $::env(TOP_BUILD)/cts.def
write_db $::env(TOP_BUILD)/cts.odb
