# ============================================================================
# lp_cts.tcl : clock tree of the low-power tile
# ============================================================================

source $::env(FLOW_DIR)/tile_setup.tcl
source $::env(FLOW_DIR)/lp_gates.tcl

set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Placement leaves a gate near its enable logic rather than among its
# registers: the 1.3 context gates stood 140 to 215 um from their
# registers' mean place. A gate beyond reach is put beside the register
# nearest that place before the tree, because the tree cannot buffer the
# wire in front of a drive-1 gate, and every branch behind it should start
# among its registers.
set gate_reach 25.0
set before [lp_gate_distances]
set moved [lp_place_gates $gate_reach]
detailed_placement
set after [lp_gate_distances]

set file [open $reports/cts.gate_places.rpt w]
puts $file "before the tree, [llength $moved] of [llength $before] gates moved to their registers"
lp_write_distances $file $before
puts $file ""
puts $file "after legalizing"
lp_write_distances $file $after
close $file
lp_check_gate_places $after $gate_reach

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Leaf clusters hold 8 sinks at most, the kit's fanout limit, also behind a
# gate, so a gate with more registers drives buffers of its own. Gated
# branches are balanced against the free ones within the skew bound, and
# no gate is copied, so that the netlist keeps the RTL's gates for the
# equivalence check. The banks are sinks of the same tree as the registers.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_latency -digits 3                    > $reports/cts.latency.rpt
report_clock_skew -setup -digits 3                > $reports/cts.skew.rpt
report_clock_skew -hold -digits 3                 >> $reports/cts.skew.rpt

# A bank's clock must arrive within the registers' spread, widened by the
# skew bound, or its reads and its inputs' hold would take the difference.
# The spare flops, whose clock pins are tied, do not count.
set earliest 1e9
set latest -1e9
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~sg13g2_sdf*"] -filter "name==CLK"] {
  if {![lp_clocked $pin]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
}
set banks [open $reports/cts.banks.rpt w]
puts $banks [format "%-45s %.3f to %.3f" "registers" $earliest $latest]
set off_tree {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_*"] -filter "name==A_CLK"] {
  set arrival [get_property $pin arrival_max_rise]
  puts $banks [format "%-45s %.3f" [get_full_name $pin] $arrival]
  if {$arrival < $earliest - $::env(CTS_MAX_SKEW) || $arrival > $latest + $::env(CTS_MAX_SKEW)} {
    lappend off_tree [get_full_name $pin]
  }
}
close $banks
if {[llength $off_tree]} {
  error "bank clocks outside the registers' arrivals: $off_tree"
}

# Gated trees against the fanout limit and the free registers' arrivals
set file [open $reports/cts.gates.rpt w]
lp_check_gate_trees $file clk $::env(CTS_CLUSTER_SIZE) $::env(CTS_MAX_SKEW)
close $file

report_worst_slack -max -digits 3                 > $reports/cts.wns.rpt
report_tns -max -digits 3                         >> $reports/cts.wns.rpt
report_worst_slack -min -digits 3                 >> $reports/cts.wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.drv.rpt

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
