# ============================================================================
# chains.tcl : top scan chains stitched west to east
# ============================================================================
# Sourced by place.tcl after global placement. Chains 0 to 15 run through the
# tiles and are wired in the RTL; the top's own flops form chains 16 to 18 on
# clk and chain 19 on rp_clk.

set dbu [$block getDbUnitsPerMicron]
set column [expr {20 * $dbu}]
set clk_chains {16 17 18}
set port_chains {19}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set port_flops {}
foreach cell [all_registers -clock rp_clk -cells] {
  dict set port_flops [[$block findInst [get_full_name $cell]] getName] 1
}

# A synchronizer's first stage (meta_q) may drive nothing but its second
# stage, so it goes into the chain straight ahead of that stage.
set walked {clk {} rp_clk {}}
set ahead_of {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *.meta_q* [$inst getName]]} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        dict lappend ahead_of [[$load getInst] getName] $inst
      }
    }
    continue
  }
  set domain [expr {[dict exists $port_flops [$inst getName]] ? "rp_clk" : "clk"}]
  dict lappend walked $domain $inst
}

# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------
# The flops of a clock are walked west to east in 20 um columns, turning at
# each column, and dealt to its chains in turn. Every chain so starts at the
# scan inputs on the west edge and ends at the outputs on the east edge.
proc walk {flops} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set slice [expr {[$box xMin] / $::column}]
    set y [expr {$slice % 2 ? -[$box yMin] : [$box yMin]}]
    lappend keyed [list $inst $slice $y]
  }
  lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lindex $entry 0
  }
}

proc stitch {chain flops} {
  global block ahead_of
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  foreach inst $flops {
    set stages [concat [expr {[dict exists $ahead_of [$inst getName]] ? \
                                [dict get $ahead_of [$inst getName]] : {}}] [list $inst]]
    foreach stage $stages {
      [$stage findITerm SCD] connect $previous
      set previous [[$stage findITerm Q] getNet]
      incr count
    }
  }

  # scan_out is tied low in the RTL; the last flop drives it instead.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: $count flops"
}

foreach {domain chains} [list clk $clk_chains rp_clk $port_chains] {
  set order [walk [dict get $walked $domain]]
  set count [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    set dealt {}
    for {set at $index} {$at < [llength $order]} {incr at $count} {
      lappend dealt [lindex $order $at]
    }
    stitch [lindex $chains $index] $dealt
  }
}

# Ties left with no load once the outputs were taken over
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 \
          && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
