# ============================================================================
# abort_edit.tcl : frame abort mapped onto the spare tile's spares
# ============================================================================
# Each edit takes the nearest free spare of a usable type and connects it by
# metal alone: its inputs leave the module's tie net for the design's nets,
# and its output joins the pin that the edit cuts. No instance is added,
# moved or resized, and the fill stays. Registers and nets are found by the
# names that synthesis gave them.

source [file dirname [info script]]/../eco_load.tcl
source [file dirname [info script]]/abort_map.tcl

set db [ord::get_db]

# ----------------------------------------------------------------------------
# Timing before the edit
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_DIR)/final_$corner.spef
}
set slacks_before [endpoint_slacks]

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# A spare is free while every input is on a tie net of its module.
proc tie_net {net} {
  expr {$net ne "NULL" && [string match "spare_m*_tie_*" [$net getName]]}
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![string match "spare_m*" [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match "*tie*" $master] || [string match "*sdfrbpq*" $master]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free_spares $master $inst
  }
}
set free_before [dict create]
dict for {master insts} $free_spares {
  dict set free_before $master [llength $insts]
}

# Nearest free spare of the given masters to a point in database units
proc take_spare {masters x y} {
  set best ""
  set best_distance 0
  foreach master $masters {
    if {![dict exists $::free_spares $master]} {
      continue
    }
    foreach inst [dict get $::free_spares $master] {
      lassign [centre_of $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "abort edit: no free spare of $masters left"
  }
  set master [[$best getMaster] getName]
  set left [lsearch -all -inline -not -exact [dict get $::free_spares $master] $best]
  dict set ::free_spares $master $left
  lappend ::used_spares [list [$best getName] $master [expr {$best_distance / double($::dbu)}]]
  return $best
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "abort edit: net $name not found"
  }
  return $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "abort edit: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# Spares and their tie nets are held dont_touch against repair, so the hold
# is lifted for the connection and set again after it.
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "abort edit: [$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets [$old getName]
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  lappend ::touched_nets [$net getName]
  lappend ::rewired "[$inst getName]/$pin=[$net getName]"
}

# The register behind a net is the flip-flop whose output drives it.
proc register_of {name} {
  foreach iterm [[find_net $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
        error "abort edit: $name is driven by [$inst getName], not a register"
      }
      return $inst
    }
  }
  error "abort edit: net $name has no driver"
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "abort edit: instance $name not found"
  }
  return $inst
}

set used_spares {}
set touched_nets {}
set rewired {}

# ----------------------------------------------------------------------------
# Abort distribution
# ----------------------------------------------------------------------------
# frame_start is the register bld_start_q. One spare inverter beside it
# gives the low-active abort, and drive-4 buffers near each group of edited
# registers fan it out, at most seven loads each (Liberty limit 8).
set start_register [register_of bld_start_q]
lassign [centre_of $start_register] start_x start_y
set abort_n [new_net abort_eco_n]
set root [take_spare {sg13g2_inv_4 sg13g2_inv_2} $start_x $start_y]
connect_pin $root A [find_net bld_start_q]
connect_pin $root Y $abort_n

# Loads of the low-active abort are gathered first and then buffered by
# place, so the buffers follow the edits.
set abort_loads {}
proc abort_load {inst pin} {
  lappend ::abort_loads [list $inst $pin]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# D of a register that the abort clears: D = old D & abort_n, on a spare
# and2, or an a21o whose B1 stays on its tie net.
proc clear_register {q_net} {
  set register [register_of $q_net]
  set data [[$register findITerm D] getNet]
  lassign [centre_of $register] x y
  set gate [take_spare {sg13g2_and2_2 sg13g2_a21o_2} $x $y]
  set next [new_net "abort_eco_d_[llength $::used_spares]"]
  if {[[$gate getMaster] getName] eq "sg13g2_and2_2"} {
    connect_pin $gate A $data
    abort_load $gate B
  } else {
    connect_pin $gate A1 $data
    abort_load $gate A2
  }
  connect_pin $gate X $next
  connect_pin $register D $next
  lappend ::edits "$q_net\tclear\t[$gate getName]"
}

# An input pin of a design gate that reads frame_start is tied low, which
# takes frame_start out of that gate's function.
proc untie_start {inst_name pin} {
  set inst [instance $inst_name]
  set tie [take_tie [centre_of $inst]]
  connect_pin $inst $pin $tie
  lappend ::edits "$inst_name/$pin\tframe_start off\t-"
}

# Tie-low net of the nearest module, with fewer than eight loads
proc take_tie {place} {
  lassign $place x y
  set best ""
  set best_distance 0
  foreach net [$::block getNets] {
    if {![tie_net $net] || [llength [$net getITerms]] > 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre_of [$iterm getInst]] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {[string match "*tielo*" [[[$iterm getInst] getMaster] getName]] &&
            ($best eq "" || $distance < $best_distance)} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "abort edit: no tie-low net with room near $x $y"
  }
  return $best
}

set edits {}
abort_edits

# ----------------------------------------------------------------------------
# Buffers of the abort
# ----------------------------------------------------------------------------
# The loads are split in halves across the longer side of their spread
# until no group has more than seven, and each group takes the drive-4
# buffer nearest its centre.
proc split_loads {loads} {
  if {[llength $loads] <= 7} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach load $loads {
    lassign [centre_of [lindex $load 0]] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $load]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed [lsort -integer -index $axis $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low  [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 2}]
  set high [lmap entry [lrange $keyed $half end] {lindex $entry 2}]
  concat [split_loads $low] [split_loads $high]
}
set groups [split_loads $abort_loads]
if {[llength $groups] > 8} {
  error "abort edit: [llength $groups] buffer groups exceed the root's fanout"
}
set index 0
foreach group $groups {
  set xs 0
  set ys 0
  foreach load $group {
    lassign [centre_of [lindex $load 0]] lx ly
    incr xs $lx
    incr ys $ly
  }
  set buffer [take_spare {sg13g2_buf_4} [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
  set branch [new_net "abort_eco_n_[incr index]"]
  connect_pin $buffer A $abort_n
  connect_pin $buffer X $branch
  foreach load $group {
    connect_pin [lindex $load 0] [lindex $load 1] $branch
  }
}

# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------
set file [open $::env(ECO_DIR)/edits.tsv w]
puts $file "edit\tkind\tspare"
foreach edit $edits {
  puts $file $edit
}
close $file

set file [open $::env(ECO_DIR)/spares_used.tsv w]
puts $file "instance\tcell\tdistance (um)"
foreach entry $used_spares {
  puts $file [join [list [lindex $entry 0] [lindex $entry 1] [format %.1f [lindex $entry 2]]] "\t"]
}
close $file

set file [open $::env(ECO_DIR)/spares_left.tsv w]
puts $file "cell\tfree before\tused\tleft"
dict for {master count} $free_before {
  set left [llength [dict get $free_spares $master]]
  puts $file "$master\t$count\t[expr {$count - $left}]\t$left"
}
close $file

# Inventory of the spares with their state after the edit
set used_names [dict create]
foreach entry $used_spares {
  dict set used_names [lindex $entry 0] 1
}
set file [open $::env(ECO_DIR)/spares.tsv w]
puts $file "instance\tcell\tmodule\tx_um\ty_um\tstate"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![regexp {^(spare_m\d+)_} $name -> module]} {
    continue
  }
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {[dict exists $used_names $name]} {
    set state used
  } elseif {[string match "*tie*" $master]} {
    set state tie
  } else {
    set state free
  }
  puts $file [join [list $name $master $module [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] $state] "\t"]
}
close $file

set file [open $::env(ECO_DIR)/rewired.tsv w]
puts $file "pin\tnet"
foreach entry $rewired {
  puts $file [join [split $entry =] "\t"]
}
close $file

set file [open $::env(ECO_DIR)/replaced.tsv w]
puts $file "instance\tbanned cell\tdirect inputs\tnew cells"
close $file

puts "abort edit: [llength $edits] edits, [llength $used_spares] spares used, [llength $rewired] pins connected"

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment Metal2 $::env(GR_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GR_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GR_ADJUST_UPPER)
global_route -start_incremental
set destroyed [destroy_wires {} [lsort -unique $touched_nets]]
puts "abort edit: [lindex $destroyed 0] nets touched, [lindex $destroyed 1] wires destroyed"
global_route -end_incremental -congestion_report_file $reports/edit.congestion.rpt -verbose

estimate_parasitics -global_routing
report_slacks edit
set changed [dict create]
foreach entry $used_spares {
  dict set changed [lindex $entry 0] 1
}
report_cost $slacks_before $changed edit

set banned [banned_count]
if {$banned > 0} {
  error "$banned banned instances after the edit"
}

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
