# ============================================================================
# scan.tcl : scan flops in place of the mapped flops
# ============================================================================

source [file dirname [info script]]/load.tcl
read_views
read_timing_libraries

read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)
read_def -floorplan_initialize $::env(TOP_BUILD)/floorplan.def

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
# Each flop becomes the scan flop of the same outputs and drive under its own
# name, with SCE on scan_en. SCD stays open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    set twin [$db findMaster [regsub {^sg13g2_df} $master sg13g2_sdf]]
    if {$twin eq "NULL"} {
      error "scan: no scan flop for $master"
    }
    lappend swaps $inst $twin
  }
}

foreach {inst twin} $swaps {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
}
puts "scan: [expr {[llength $swaps] / 2}] flops swapped"

write_db $::env(TOP_BUILD)/scan.odb
