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
# Each bank's clock must arrive within the registers' spread, widened by the
# skew bound, or its reads and its inputs' hold would take the difference.
# The stage stops otherwise.
set earliest 1e9
set latest -1e9
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~sg13g2_sdf*"] -filter "name==CLK"] {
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
report_worst_slack -max -digits 3                 > $reports/cts.wns.rpt
report_tns -max -digits 3                         >> $reports/cts.wns.rpt
report_worst_slack -min -digits 3                 >> $reports/cts.wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.drv.rpt

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
