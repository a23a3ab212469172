# ============================================================================
# lp_gates.tcl : clock gates beside their registers, and their trees
# ============================================================================
# Sourced by the clock-tree stages of the low-power derivative, at both
# levels. Distances are in microns and times in nanoseconds.

# ----------------------------------------------------------------------------
# Gates and their sinks
# ----------------------------------------------------------------------------
proc lp_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc lp_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# Clock pins behind a gate, through the buffers and inverters of its tree.
# A gate behind another counts as a sink of the first.
proc lp_gate_sinks {gate} {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lp_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc lp_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc lp_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean place of the sinks, the half-perimeter of their spread, and the
# place of the sink nearest the mean, as {x y span near_x near_y}
proc lp_sink_spread {sinks} {
  set places {}
  foreach iterm $sinks {
    lappend places [lp_centre [$iterm getInst]]
  }
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set nearest {}
  foreach place $places {
    lassign $place x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y]
    }
  }
  list $mean_x $mean_y $span {*}[lrange $nearest 1 2]
}

proc lp_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Gate placement
# ----------------------------------------------------------------------------
# The mean place of a widely spread group can fall in a macro or a tile, so
# a gate is held to the register nearest that place: its distance from the
# mean place may exceed that register's by the reach at most. Rows are
# {gate sinks distance_um nearest_um span_um}.
proc lp_gate_distances {} {
  set rows {}
  foreach gate [lp_gates] {
    set sinks [lp_gate_sinks $gate]
    if {![llength $sinks]} {
      error "clock gate [$gate getName] drives no clock pin"
    }
    lassign [lp_sink_spread $sinks] x y span near_x near_y
    lassign [lp_centre $gate] gate_x gate_y
    lappend rows [list $gate [llength $sinks] [lp_um [expr {abs($gate_x - $x) + abs($gate_y - $y)}]] \
                       [lp_um [expr {abs($near_x - $x) + abs($near_y - $y)}]] [lp_um $span]]
  }
  return $rows
}

# A gate beyond reach is put on the register nearest the mean place, and
# the legalizer then finds it a free site beside it. Returns the gates
# moved.
proc lp_place_gates {reach} {
  set moved {}
  foreach row [lp_gate_distances] {
    lassign $row gate count distance nearest
    if {$distance <= $nearest + $reach} {
      continue
    }
    lassign [lp_sink_spread [lp_gate_sinks $gate]] - - - x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend moved [$gate getName]
  }
  return $moved
}

proc lp_write_distances {file rows} {
  puts $file [format "%-52s %6s %12s %11s %9s" gate sinks distance_um nearest_um span_um]
  foreach row $rows {
    lassign $row gate count distance nearest span
    puts $file [format "%-52s %6d %12.1f %11.1f %9.1f" [$gate getName] $count $distance $nearest $span]
  }
}

# The stage stops where a gate stands beyond reach.
proc lp_check_gate_places {rows reach} {
  set far {}
  foreach row $rows {
    lassign $row gate count distance nearest
    if {$distance > $nearest + $reach} {
      lappend far "[$gate getName] ([format {%.1f um, register %.1f um} $distance $nearest])"
    }
  }
  if {[llength $far]} {
    error "clock gates beyond $reach um of their registers: [lrange $far 0 7]"
  }
}

# ----------------------------------------------------------------------------
# Gated trees
# ----------------------------------------------------------------------------
proc lp_clocked {pin} {
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] && abs($arrival) < 1e6}
}

# Late rising arrival and slew of the clock pin of every register of one
# clock, by instance. The spare flops' clock pins are tied, and blocks are
# timed by their own checks, so both are left out.
proc lp_register_clocks {clock} {
  set clocks [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![lp_clocked $pin] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict set clocks [[$iterm getInst] getName] \
      [list [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
  return $clocks
}

# Each gate's registers, the pins on its output, their arrival range and
# worst slew, then the free registers of the same clock, are written to the
# file. The stage stops where a gate drives more pins than the fanout
# limit, or where the registers of the clock, gated and free, spread over
# more than the skew bound; the gates whose registers then lie outside the
# free registers' range are named.
proc lp_check_gate_trees {file clock fanout skew} {
  set clocks [lp_register_clocks $clock]
  set gated [dict create]
  set faults {}
  puts $file [format "%-52s %6s %6s %16s %9s" gate sinks pins arrival_ns slew_ns]
  set rows {}
  foreach gate [lp_gates] {
    set pins [lp_loads [[$gate findITerm GCLK] getNet]]
    set arrivals {}
    set slews {}
    foreach iterm [lp_gate_sinks $gate] {
      set name [[$iterm getInst] getName]
      if {[dict exists $clocks $name]} {
        lassign [dict get $clocks $name] arrival slew
        lappend arrivals $arrival
        lappend slews $slew
        dict set gated $name 1
      }
    }
    if {![llength $arrivals]} {
      lappend faults "[$gate getName] reaches no register"
      continue
    }
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    lappend rows [list [$gate getName] $early $late]
    puts $file [format "%-52s %6d %6d %7.3f to %5.3f %9.3f" [$gate getName] [llength $arrivals] $pins \
                  $early $late [tcl::mathfunc::max {*}$slews]]
    if {$pins > $fanout} {
      lappend faults "[$gate getName] drives $pins pins"
    }
  }

  set free {}
  dict for {name clock} $clocks {
    if {![dict exists $gated $name]} {
      lappend free [lindex $clock 0]
    }
  }
  set all [lmap clock [dict values $clocks] {lindex $clock 0}]
  set free_early [tcl::mathfunc::min {*}$free]
  set free_late [tcl::mathfunc::max {*}$free]
  puts $file ""
  puts $file [format "%-52s %6d %6s %7.3f to %5.3f" "free registers" [llength $free] "" $free_early $free_late]
  if {[llength $rows]} {
    puts $file [format "%-52s %6d %6s %7.3f to %5.3f" "gated registers" [dict size $gated] "" \
                  [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]] \
                  [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  puts $file [format "%-52s %.3f ns" "register arrival spread" $spread]

  if {$spread > $skew} {
    foreach row $rows {
      lassign $row name early late
      if {$early < $free_early || $late > $free_late} {
        lappend faults "$name arrives [format {%.3f to %.3f} $early $late]"
      }
    }
    lappend faults "registers spread over [format %.3f $spread] ns"
  }
  if {[llength $faults]} {
    flush $file
    error "gated trees out of bounds: [lrange $faults 0 7]"
  }
}
