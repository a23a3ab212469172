# ============================================================================
# lp_cts.tcl : clock trees of the low-power top
# ============================================================================

source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/lp_gates.tcl
read_timing_libraries
read_db $::env(TOP_BUILD)/spare.odb
read_sdc $::env(TOP_SDC)
load_wire_values
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1
set_dont_use $dont_use_cells

set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# As in the tile, a gate that placement left away from its registers is put
# beside the register nearest their mean place, so that the tree behind it
# starts among them.
set gate_reach 25.0
set before [lp_gate_distances]
set moved [lp_place_gates $gate_reach]
detailed_placement
set after [lp_gate_distances]

set file [open $reports/cts_gate_places.rpt w]
puts $file "before the tree, [llength $moved] of [llength $before] gates moved to their registers"
lp_write_distances $file $before
puts $file ""
puts $file "after legalizing"
lp_write_distances $file $after
close $file
lp_check_gate_places $after $gate_reach

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold 8
# sinks at most, behind a gate as well. The tiles' clock pins count as sinks
# with the insertion delay that their timing views give. Skew is bounded as
# in the tile: unbounded, the tree spent it on data paths and spread the
# core registers over 0.16 ns, with the gated branches later still. No gate
# is copied.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones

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
# Input port buffers
# ----------------------------------------------------------------------------
# Placement gives every input its own buffer. The repair after the tree
# removed the one of rp_rst_n and hung the port synchronizer's flops on the
# port net, which sign-off's port-buffer rule fails, so each input net that
# reaches a buffer alone is held as built.
set held_ports 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} continue
  set net [$term getNet]
  if {$net eq "NULL" || [lsearch {clk rp_clk} [$term getName]] >= 0} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
  $net setDoNotTouch 1
  $inst setDoNotTouch 1
  incr held_ports
}
puts "cts: $held_ports input port buffers held"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 3 > $reports/cts_latency.rpt
report_clock_skew -setup -include_internal_latency -digits 3 > $reports/cts_skew.rpt
report_clock_skew -hold -include_internal_latency -digits 3 >> $reports/cts_skew.rpt
report_wns -digits 3 > $reports/cts_slack.rpt
report_tns -digits 3 >> $reports/cts_slack.rpt
report_worst_slack -min -digits 3 >> $reports/cts_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt

# Gated trees against the fanout limit and the skew bound
set file [open $reports/cts_gates.rpt w]
lp_check_gate_trees $file clk $::env(CTS_CLUSTER_SIZE) $::env(SKEW_BOUND)
close $file

write_def $::env(TOP_BUILD)/cts.def
write_db $::env(TOP_BUILD)/cts.odb
