# ============================================================================
# eco_replace.tcl : banned cells replaced on the routed database
# ============================================================================

source [file dirname [info script]]/eco_load.tcl

set db [ord::get_db]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
remove_fillers
estimate_parasitics -placement
report_slacks replace.before
set endpoints_before [endpoint_slacks]
set before [cell_records]
set banned_before [banned_count]
puts "replace: $banned_before banned instances"

# ----------------------------------------------------------------------------
# Inputs that stay one stage deep
# ----------------------------------------------------------------------------
# The AND-OR-invert cells become two or three cells, so one input group keeps
# a single stage. It is the group of the input with the least setup slack,
# read before any cell changes.
proc pin_slack {inst pin} {
  set found [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/$pin]
  if {$found eq ""} {
    return 1e9
  }
  set slack [get_property $found slack_max]
  expr {[string is double -strict $slack] ? $slack : 1e9}
}

proc critical_pin {inst pins} {
  set worst ""
  set least 1e30
  foreach pin $pins {
    set slack [pin_slack $inst $pin]
    if {$slack < $least} {
      set least $slack
      set worst $pin
    }
  }
  return $worst
}

set plans {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    sg13g2_a22oi_1 {
      set first [critical_pin $inst {A1 A2 B1 B2}]
      lappend plans [list $inst [expr {$first in {A1 A2} ? "A" : "B"}]]
    }
    sg13g2_a221oi_1 {
      set first [critical_pin $inst {A1 A2 B1 B2 C1}]
      lappend plans [list $inst [expr {$first eq "C1" ? "C" : $first in {A1 A2} ? "A" : "B"}]]
    }
    sg13g2_a21oi_1 -
    sg13g2_o21ai_1 -
    sg13g2_dlygate4sd1_1 -
    sg13g2_dlygate4sd2_1 -
    sg13g2_dlygate4sd3_1 {
      lappend plans [list $inst -]
    }
  }
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment Metal2 $::env(GR_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GR_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GR_ADJUST_UPPER)
global_route -start_incremental

proc add_cell {master name x y orient nets} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  return $inst
}

set nets_added 0
proc new_net {} {
  odb::dbNet_create $::block "eco_net_[incr ::nets_added]"
}

# The output cell keeps the old name and place. Helper cells go beside it,
# for the legalizer to settle, and take inputs by the old cell's pin names
# or inner nets by their own.
set cells_added 0
proc split_cell {inst cells} {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set made {}
  foreach {master pins} $cells {
    set connections [dict create]
    dict for {pin source} $pins {
      if {[dict exists $nets $source]} {
        dict set connections $pin [dict get $nets $source]
      } else {
        dict set connections $pin [$::block findNet $source]
      }
    }
    set cell_name [expr {[llength $made] ? "eco_cell_[incr ::cells_added]" : $name}]
    set cell [add_cell $master $cell_name $x $y $orient $connections]
    lappend made "[$cell getName]=$master"
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  return $made
}

set swaps {
  sg13g2_a21oi_1       sg13g2_a21oi_2
  sg13g2_dlygate4sd1_1 sg13g2_buf_1
  sg13g2_dlygate4sd2_1 sg13g2_buf_1
  sg13g2_dlygate4sd3_1 sg13g2_buf_1
}

set changed [dict create]
set listing [open $::env(ECO_DIR)/replaced.tsv w]
puts $listing "instance\tbanned cell\tdirect inputs\tnew cells"
foreach plan $plans {
  lassign $plan inst group
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $swaps $master]} {
    $inst swapMaster [$db findMaster [dict get $swaps $master]]
    puts $listing "$name\t$master\t-\t$name=[dict get $swaps $master]"
    dict set changed $name 1
    continue
  }
  set inner [new_net]
  set link [$inner getName]
  switch $master/$group {
    sg13g2_a22oi_1/A {
      set cells [list sg13g2_a21oi_2 [dict create A1 A1 A2 A2 B1 $link Y Y] \
                      sg13g2_and2_1  [dict create A B1 B B2 X $link]]
    }
    sg13g2_a22oi_1/B {
      set cells [list sg13g2_a21oi_2 [dict create A1 B1 A2 B2 B1 $link Y Y] \
                      sg13g2_and2_1  [dict create A A1 B A2 X $link]]
    }
    sg13g2_a221oi_1/A {
      set cells [list sg13g2_a21oi_2 [dict create A1 A1 A2 A2 B1 $link Y Y] \
                      sg13g2_a21o_1  [dict create A1 B1 A2 B2 B1 C1 X $link]]
    }
    sg13g2_a221oi_1/B {
      set cells [list sg13g2_a21oi_2 [dict create A1 B1 A2 B2 B1 $link Y Y] \
                      sg13g2_a21o_1  [dict create A1 A1 A2 A2 B1 C1 X $link]]
    }
    sg13g2_a221oi_1/C {
      set second [new_net]
      set cells [list sg13g2_nor3_1 [dict create A C1 B $link C [$second getName] Y Y] \
                      sg13g2_and2_1 [dict create A A1 B A2 X $link] \
                      sg13g2_and2_1 [dict create A B1 B B2 X [$second getName]]]
    }
    sg13g2_o21ai_1/- {
      set cells [list sg13g2_nand2_1 [dict create A $link B B1 Y Y] \
                      sg13g2_or2_1   [dict create A A1 B A2 X $link]]
    }
  }
  set made [split_cell $inst $cells]
  foreach cell $made {
    dict set changed [lindex [split $cell =] 0] 1
  }
  puts $listing "$name\t$master\t$group\t[join $made { }]"
}
close $listing

# ----------------------------------------------------------------------------
# Placement and routes
# ----------------------------------------------------------------------------
connect_supplies
legalize_changed $before
estimate_parasitics -placement
report_slacks replace.placed
report_cost $endpoints_before $changed replace.placed

lassign [destroy_wires [changed_cells $before]] touched destroyed
puts "replace: $touched nets touched, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $reports/replace.congestion.rpt -verbose

estimate_parasitics -global_routing
report_slacks replace

set banned_after [banned_count]
set summary [open $reports/replace.summary.rpt w]
puts $summary "banned_before   $banned_before"
puts $summary "banned_after    $banned_after"
puts $summary "nets_touched    $touched"
puts $summary "wires_destroyed $destroyed"
close $summary
if {$banned_after > 0} {
  error "$banned_after banned instances left"
}

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
