# ============================================================================
# tile_scan_swap.tcl : every flop becomes its scan twin
# ============================================================================
# Synthesis maps to plain flops. Each is replaced here by the scan flop of
# the same drive and outputs (sg13g2_dfrbp_1 by sg13g2_sdfrbp_1 and so on),
# keeping its name and nets, with SCE on scan_en. SCD stays open until the
# chains are stitched after the first global placement.

source $::env(FLOW_DIR)/tile_setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  set twin [$db findMaster [regsub {^sg13g2_df} [[$inst getMaster] getName] sg13g2_sdf]]
  if {$twin ne "NULL" && [$twin getName] ne [[$inst getMaster] getName]} {
    lappend flops $inst $twin
  }
}

foreach {inst twin} $flops {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en
}
puts "scan swap: [expr {[llength $flops] / 2}] flops"

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
