# ============================================================================
# tile_scan_chains.tcl : scan chains stitched by placement
# ============================================================================

source $::env(FLOW_DIR)/tile_setup.tcl

set block [ord::get_db_block]
set chains [llength [get_ports {scan_in[*]}]]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# A synchronizer's first stage (named meta_q) may only drive its second
# stage, so it is taken out of the ordering and put straight ahead of the
# flop whose data pin it drives. No chain can then end on it.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match *meta_q* [$inst getName]]} {
    lappend first_stages $inst
  } else {
    lappend flops $inst
  }
}

set ahead_of {}
foreach inst $first_stages {
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
      dict lappend ahead_of [[$load getInst] getName] $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The core is cut into as many columns as chains, each holding the same
# number of flops. A column is walked in a serpentine of 20 um bands from its
# south-east corner, the end nearest the pin group. The chain takes every
# second flop of the walk on the way out and the others on the way back, so
# it starts and ends near the pins and its scan_out wire stays short.
set dbu [$block getDbUnitsPerMicron]
set band [expr {20 * $dbu}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [centre $inst] 0] }]]
set per_chain [expr {int(ceil([llength $by_x] / double($chains)))}]

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach entry $column {
    lassign [centre [lindex $entry 0]] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list [lindex $entry 0] $row $along]
  }
  set walk [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
  set out {}
  set back {}
  foreach {first second} $walk {
    lappend out $first
    if {$second ne ""} {
      set back [linsert $back 0 $second]
    }
  }

  set stitched {}
  foreach inst [concat $out $back] {
    if {[dict exists $ahead_of [$inst getName]]} {
      lappend stitched {*}[dict get $ahead_of [$inst getName]]
    }
    lappend stitched $inst
  }
  lappend order $stitched
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# scan_out is tied low in the RTL; its tie is dropped and the last flop of
# each chain drives it.
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  foreach inst [lindex $order $chain] {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal] && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: [llength [lindex $order $chain]] flops"
}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------
# With every pin driven, nothing may be left untimed. Repair then sees the
# shift paths too, with the test controls free, and builds the tree of
# scan_en, which now reaches every flop, and that of the synchronized reset.
check_constraints
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
