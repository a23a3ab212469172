# ============================================================================
# tile_cts.tcl : clock tree of the tile
# ============================================================================

source $::env(FLOW_DIR)/tile_setup.tcl

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold 8
# sinks at most, and the root wire from the pin group is buffered at a set
# distance. The banks' clock pins are sinks of the same tree as the
# registers, so that their reads launch and their inputs capture with the
# registers around them. Skew is bounded, since the tree would otherwise
# spend it on data paths and widen the port registers' spread.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW)

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The port delays count from the mean clock arrival, which the constraints
# take from the built tree once this flag is set.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
report_clock_latency -digits 3                    > $reports/cts.latency.rpt
report_clock_skew -setup -digits 3                > $reports/cts.skew.rpt
report_clock_skew -hold -digits 3                 >> $reports/cts.skew.rpt
set banks [open $reports/cts.banks.rpt w]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_*"] -filter "name==A_CLK"] {
  puts $banks [format "%-45s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $banks
report_worst_slack -max -digits 3                 > $reports/cts.wns.rpt
report_tns -max -digits 3                         >> $reports/cts.wns.rpt
report_worst_slack -min -digits 3                 >> $reports/cts.wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.drv.rpt

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
