# ============================================================================
# seed_edit.tcl : seed-drop logic added to the routed tile
# ============================================================================
# The scanner's pipeline valid bits tv_q[1..6] each gain a gate, so that a
# seed hit at the claim stage drops the seed and no-seed tokens behind it:
#
#   seed_hit     = tv_q[6] & tk_q[6] == TK_SEED & sd_act_q & !t6_claimed_q
#   tv_q[1] next = iss_v     & !(seed_hit & iss_k[2])
#   tv_q[s] next = tv_q[s-1] & !(seed_hit & tk_q[s-1][2])     s = 2..6
#
# TK_SEED (4) and TK_NOSEED (5) are the only token kinds with bit 2 set.
# iss_k[2] is read at the data input of the tk_q[1][2] register. Every net
# and register is found by the name the synthesis gave it. New nets are
# named sd_*, new cells seed_eco_*, since a netlist reader refuses a cell and
# a net of the same name.

source [file dirname [info script]]/../eco_load.tcl

set db     [ord::get_db]
set stages 6

remove_fillers
set before [cell_records]

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "seed edit: net $name not found"
  }
  return $net
}

# The register behind a net is the instance whose output pin drives it, and
# it must be a flip-flop.
proc register_of {name} {
  set net [find_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match "sg13g2_*df*" $master]} {
        error "seed edit: $name is driven by $master ([$inst getName]), not a register"
      }
      return $inst
    }
  }
  error "seed edit: net $name has no driver"
}

proc data_net {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    error "seed edit: [$inst getName] has no data net"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# A new cell starts at the centre of the cells that drive its inputs, and the
# legalizer then moves it into the nearest free sites.
proc add_cell {master name pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set xs {}
  set ys {}
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  }
  $inst setPlacementStatus PLACED
  lappend ::added "$name=$master"
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "seed edit: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

set added {}

# ----------------------------------------------------------------------------
# Seed hit
# ----------------------------------------------------------------------------
set hit_low [new_net u_scan.sd_hit_low]
set hit     [new_net u_scan.sd_hit]

add_cell sg13g2_nor3_1 u_scan.seed_eco_hit_low [dict create \
  A [find_net {u_scan.tk_q[6][1]}] B [find_net {u_scan.tk_q[6][0]}] C [find_net u_scan.t6_claimed_q] \
  Y $hit_low]
add_cell sg13g2_and4_1 u_scan.seed_eco_hit [dict create \
  A [find_net {u_scan.tv_q[6]}] B [find_net {u_scan.tk_q[6][2]}] C [find_net u_scan.sd_act_q] \
  D $hit_low X $hit]

# ----------------------------------------------------------------------------
# Drop at each stage
# ----------------------------------------------------------------------------
set edits [open $::env(ECO_DIR)/edits.tsv w]
puts $edits "register\tdata before\tkind\tnew cells"
for {set stage 1} {$stage <= $stages} {incr stage} {
  set valid [register_of "u_scan.tv_q\[$stage\]"]
  set data  [data_net $valid]
  if {$stage == 1} {
    set kind [data_net [register_of "u_scan.tk_q\[1\]\[2\]"]]
  } else {
    set kind [find_net "u_scan.tk_q\[[expr {$stage - 1}]\]\[2\]"]
  }

  set keep [new_net "u_scan.sd_keep_$stage"]
  set next [new_net "u_scan.sd_valid_$stage"]
  set count [llength $added]
  add_cell sg13g2_nand2_1 "u_scan.seed_eco_keep_$stage" [dict create A $hit B $kind Y $keep]
  add_cell sg13g2_and2_1 "u_scan.seed_eco_valid_$stage" [dict create A $data B $keep X $next]

  [$valid findITerm D] disconnect
  [$valid findITerm D] connect $next
  puts $edits "[$valid getName]\t[$data getName]\t[$kind getName]\t[join [lrange $added $count end] { }]"
}
close $edits

set listing [open $::env(ECO_DIR)/replaced.tsv w]
puts $listing "instance\tbanned cell\tdirect inputs\tnew cells"
puts $listing "u_scan.sd_drop\tseed fix\t-\t[join $added { }]"
close $listing
puts "seed edit: [llength $added] cells added: [join $added { }]"

# ----------------------------------------------------------------------------
# Placement and routes
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment Metal2 $::env(GR_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GR_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GR_ADJUST_UPPER)
global_route -start_incremental

connect_supplies
legalize_changed $before

set changed [changed_cells $before]
lassign [destroy_wires $changed] touched destroyed
puts "seed edit: [llength $changed] cells changed, $touched nets touched, $destroyed wires destroyed"
global_route -end_incremental -congestion_report_file $reports/edit.congestion.rpt -verbose

estimate_parasitics -global_routing
report_slacks edit

set banned [banned_count]
if {$banned > 0} {
  error "$banned banned instances after the edit"
}

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
