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
# Constant nets
# ----------------------------------------------------------------------------
# Sign-off judges slew on nets that tie cells or case analysis hold constant,
# which the repairs pass over. Buffers and inverters behind a tie cell are
# replaced by tie cells of their output level, every tie load then gets a tie
# of its own beside it, and the test controls are freed for design-rule
# repair alone. Spare cells are dont_touch and keep their own ties.
set block [ord::get_db_block]
set db [ord::get_db]
set ties {1 {sg13g2_tiehi L_HI} 0 {sg13g2_tielo L_LO}}
set replaced 0
set gone {}
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {[dict exists $gone $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![regexp {^sg13g2_tie(hi|lo)$} [[[$driver getInst] getMaster] getName] -> side]} {
      continue
    }
    set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
    set loads [$output getNet]
    if {[llength [$loads getBTerms]]} {
      continue
    }
    set level [expr {($side eq "hi") ^ ($kind eq "inv")}]
    lassign [dict get $ties $level] tie_master tie_pin
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "tie_[$inst getName]"]
    $tie setLocation {*}[$inst getLocation]
    $tie setPlacementStatus PLACED
    set held [odb::dbNet_create $block "tie_[$loads getName]"]
    [$tie findITerm $tie_pin] connect $held
    foreach iterm [$loads getITerms] {
      if {$iterm ne $output} {
        $iterm disconnect
        $iterm connect $held
      }
    }
    dict set gone $inst 1
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $loads
    if {[llength [$net getITerms]] == 1} {
      set unused [$driver getInst]
      dict set gone $unused 1
      odb::dbInst_destroy $unused
      odb::dbNet_destroy $net
    }
    incr replaced
    set found 1
  }
}
puts "repair: $replaced buffers behind tie cells replaced by tie cells"
repair_tie_fanout -separation $::env(TIE_SEPARATION)

unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
read_sdc $::env(TOP_SDC)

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
