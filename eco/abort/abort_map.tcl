# ============================================================================
# abort_map.tcl : edits of the frame abort on the synthesized tile
# ============================================================================
# eco/abort/rtl.patch clears these registers at frame_start (bld_start_q).
# Each resets to 0 and is stored true, so its new next state is the old one
# ANDed with the low-active abort.

set abort_cleared {}
foreach stage {1 2 3 4 5 6} {
  lappend abort_cleared "u_scan.tv_q\[$stage\]"
}
foreach bit {0 1 2} {
  lappend abort_cleared "u_scan.bq_wptr_q\[$bit\]" "u_scan.bq_rptr_q\[$bit\]"
}
foreach bit {0 1 2 3} {
  lappend abort_cleared "u_scan.bq_used_q\[$bit\]"
}
for {set bit 0} {$bit < 11} {incr bit} {
  lappend abort_cleared "u_scan.hoff_q\[$bit\]"
}
lappend abort_cleared u_scan.sw_act_q
foreach stage {1 2 3} {
  foreach bit {0 1} {
    lappend abort_cleared "u_descend.s${stage}_v_q\[$bit\]"
  }
}
foreach context {0 1} {
  foreach bit {0 1} {
    lappend abort_cleared "g_ctx\[$context\].u_ctx.st_q\[$bit\]"
  }
}

# ----------------------------------------------------------------------------
# Walks through buffers and inverters
# ----------------------------------------------------------------------------
proc repeater {inst} {
  regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The first net behind a pin that a gate other than a buffer or inverter
# drives, with the number of inversions on the way.
proc root_of {net} {
  set inversions 0
  while {1} {
    set iterm [driver_of $net]
    if {$iterm eq "" || ![repeater [$iterm getInst]]} {
      return [list $net $inversions]
    }
    if {[string match "sg13g2_inv_*" [[[$iterm getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
}

# Input pins of a register's next-state cone, up to a depth, that read a
# net whose root is the given net in true polarity.
proc cone_pins {register root depth} {
  set found {}
  set frontier [list [[$register findITerm D] getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      set iterm [driver_of $net]
      if {$iterm eq "" || [string match "sg13g2_*df*" [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        lassign [root_of [$input getNet]] source inversions
        if {$source eq $root && $inversions % 2 == 0} {
          lappend found $input
        } else {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
proc abort_edits {} {
  set start [find_net bld_start_q]

  foreach q_net $::abort_cleared {
    clear_register $q_net
  }

  # The record pop is rec_valid, the next state of res_valid_q. The gate
  # goes at its root, so that every load (output registers, FIFO pointers,
  # credit) sees the pop held in the frame_start cycle.
  set root [lindex [root_of [[[register_named res_valid_q] findITerm D] getNet]] 0]
  gate_net $root

  # The credit count runs on through frame_start: the abort's terms in its
  # next-state cones are tied low.
  foreach bit {0 1 2 3} {
    set register [register_named "u_scan.credit_q\[$bit\]"]
    set pins [cone_pins $register $start 3]
    if {[llength $pins] != 1} {
      error "abort edit: [llength $pins] frame_start pins in the cone of credit_q\[$bit\]"
    }
    foreach pin $pins {
      untie_start [[$pin getInst] getName] [[$pin getMTerm] getName]
    }
  }
}

# A register by its RTL name, which synthesis keeps ahead of a suffix such
# as $_DFF_PP1_ (a register with a preset, stored inverted)
proc register_named {name} {
  if {![info exists ::registers_by_name]} {
    set ::registers_by_name [dict create]
    foreach inst [$::block getInsts] {
      if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base] &&
          [string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
        dict set ::registers_by_name [string map {\\ {}} $base] $inst
      }
    }
  }
  if {![dict exists $::registers_by_name $name]} {
    error "abort edit: no register $name"
  }
  dict get $::registers_by_name $name
}

# A net gated low by the abort: its loads move to the output of a spare
# AND beside its driver.
proc gate_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [centre_of [[driver_of $net] getInst]] x y
  set gate [take_spare {sg13g2_and2_2 sg13g2_a21o_2} $x $y]
  set gated [new_net "abort_eco_pop"]
  foreach iterm $loads {
    connect_pin [$iterm getInst] [[$iterm getMTerm] getName] $gated
  }
  if {[[$gate getMaster] getName] eq "sg13g2_and2_2"} {
    connect_pin $gate A $net
    abort_load $gate B
  } else {
    connect_pin $gate A1 $net
    abort_load $gate A2
  }
  connect_pin $gate X $gated
  lappend ::edits "[$net getName]\tgated\t[$gate getName]"
}
