# ============================================================================
# tile_cts_125.tcl : reset and clock trees of the 125 MHz tile
# ============================================================================

source $::env(FLOW_DIR)/tile_setup.tcl
source $::env(FLOW_DIR)/reset_tree.tcl

# ----------------------------------------------------------------------------
# Output port buffers
# ----------------------------------------------------------------------------
# The chains end on a flop whose output can also serve logic or another
# port, so every output whose net is not a buffer's alone gets a buffer of
# its own beside the pin, which later repairs keep.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set port_buffers 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT"} continue
  set net [$term getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] \
        && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    continue
  }
  set name port_buffer_$port_buffers
  set inst [odb::dbInst_create $block $port_master $name]
  set port_net [odb::dbNet_create $block port_net_$port_buffers]
  $term disconnect
  $term connect $port_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $port_net
  set box [$term getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr port_buffers
}
puts "port buffers: $port_buffers added"

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------
set reset [reset_tree_build $::env(RESET_SYNC_FLOP) reset_tree $::env(RESET_LEAF_CELL) \
  $::env(RESET_BRANCH_CELL) $::env(RESET_ROOT_CELL) $::env(RESET_FANOUT)]
connect_supplies
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Drive 4 and up between root and leaves, and no inverters, so that every
# stage is a buffer whose delay the slow corner scales alike. The slew aim
# comes from the constraints' clock-path limit. Clock gates stay single, so
# that the netlist keeps the RTL's gates for the equivalence check.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW) -no_inverters -no_gate_clones

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
report_clock_latency -digits 3                    > $reports/cts.latency.rpt
report_clock_skew -setup -digits 3                > $reports/cts.skew.rpt
report_clock_skew -hold -digits 3                 >> $reports/cts.skew.rpt

# A bank's clock must arrive within the registers' spread, widened by the
# skew bound, or its reads and its inputs' hold would take the difference.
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

# Cells of the clock tree by master
set tree_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    dict incr tree_cells [[$inst getMaster] getName]
  }
}
set cells [open $reports/cts.cells.rpt w]
dict for {master count} $tree_cells {
  puts $cells [format "%-20s %d" $master $count]
}
close $cells

set tree [open $reports/cts.reset.rpt w]
puts $tree [format "reset net %s, %d sinks, %d buffers removed, %d added, %d levels" {*}$reset]
close $tree

report_worst_slack -max -digits 3                 > $reports/cts.wns.rpt
report_tns -max -digits 3                         >> $reports/cts.wns.rpt
report_worst_slack -min -digits 3                 >> $reports/cts.wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.drv.rpt

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
