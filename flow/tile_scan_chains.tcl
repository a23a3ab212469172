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
# The flops are cut into as many wedges as chains, of equal count, by their
# bearing from the middle of the scan pins. Each wedge is walked outwards in
# 20 um rings, turning at each ring. The chain takes every second flop of
# the walk on the way out and the others on the way back, so it starts and
# ends beside its pins.
set dbu [$block getDbUnitsPerMicron]
set ring [expr {20 * $dbu}]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set apex_x 0.0
set apex_y 0.0
set pins 0
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]] && ![string match scan_out* [$term getName]]} continue
  lassign [centre [$term getBBox]] x y
  set apex_x [expr {$apex_x + $x}]
  set apex_y [expr {$apex_y + $y}]
  incr pins
}
set apex_x [expr {$apex_x / $pins}]
set apex_y [expr {$apex_y / $pins}]

set placed {}
foreach inst $flops {
  lassign [centre [$inst getBBox]] x y
  set bearing [expr {atan2($y - $apex_y, $x - $apex_x)}]
  set reach [expr {int(hypot($x - $apex_x, $y - $apex_y) / $ring)}]
  lappend placed [list $inst $bearing $reach]
}
set placed [lsort -real -index 1 $placed]
set per_chain [expr {int(ceil([llength $placed] / double($chains)))}]

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set wedge [lrange $placed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed [lmap entry $wedge {
    lassign $entry inst bearing reach
    list $inst $reach [expr {$reach % 2 ? -$bearing : $bearing}]
  }]
  set walk [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] { lindex $entry 0 }]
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
