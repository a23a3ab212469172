# ============================================================================
# reset_tree.tcl : balanced buffer tree of a synchronized reset
# ============================================================================
# Sourced by the clock-tree stages of the 125 MHz grade. The reset leaves its
# synchronizer through the scan-mode mux. Earlier repairs buffer that net as
# a chain, so the buffers behind the mux are removed and the sinks are
# driven again by a tree of equal depth: a root buffer beside the mux, then
# levels of clusters of at most FANOUT sinks each, split in halves across
# the longer side of the sinks' spread.

# ----------------------------------------------------------------------------
# Net and sinks
# ----------------------------------------------------------------------------
proc reset_tree_root {sync_flop} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $sync_flop [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "reset tree: [llength $found] instances match $sync_flop"
  }

  # The flop's output also feeds the scan chain, so the root is the output
  # of the mux it reaches on the mux's functional input, through any buffers.
  set queue [list [[[lindex $found 0] findITerm Q] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [reset_tree_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "A0"} {
        return [[$inst findITerm X] getNet]
      }
      if {[reset_tree_is_buffer $inst]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  error "reset tree: no scan-mode mux behind $sync_flop"
}

proc reset_tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reset_tree_is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc reset_tree_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Items are {x y payload}. Returns groups of at most fanout items, as even in
# count as the split allows.
proc reset_tree_split {items fanout} {
  set count [llength $items]
  if {$count <= $fanout} {
    return [list $items]
  }
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {int(round(double($count) * $low_groups / $groups))}]

  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]

  return [concat [reset_tree_split [lrange $sorted 0 [expr {$low_count - 1}]] $fanout] \
                 [reset_tree_split [lrange $sorted $low_count end] $fanout]]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
proc reset_tree_build {sync_flop prefix leaf_cell branch_cell root_cell fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root [reset_tree_root $sync_flop]

  # Sinks behind the standing buffers, which go
  set sinks {}
  set old_buffers {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [reset_tree_loads $net] {
      set inst [$iterm getInst]
      if {[reset_tree_is_buffer $inst]} {
        lappend old_buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $old_buffers {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$out ne $root} {
      odb::dbNet_destroy $out
    }
  }

  set items {}
  foreach iterm $sinks {
    lappend items [concat [reset_tree_centre $iterm] [list $iterm]]
  }

  # Levels from the sinks up, until the root buffer can drive them all
  set level 0
  set added 0
  while {[llength $items] > $fanout} {
    incr level
    set master [$db findMaster [expr {$level == 1 ? $leaf_cell : $branch_cell}]]
    set next {}
    set index 0
    foreach group [reset_tree_split $items $fanout] {
      set name ${prefix}_${level}_${index}
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${prefix}_net_${level}_${index}]
      [$inst findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        [lindex $item 2] connect $net
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list $x $y [$inst findITerm A]]
      incr index
      incr added
    }
    set items $next
  }

  # Root buffer beside the driver
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set name ${prefix}_root
  set inst [odb::dbInst_create $block [$db findMaster $root_cell] $name]
  set net [odb::dbNet_create $block ${prefix}_net_root]
  [$inst findITerm A] connect $root
  [$inst findITerm X] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  lassign [reset_tree_centre $driver] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added

  # Later repairs would size the tree down and chain its nets again, so its
  # cells and nets are kept as built. Nets and cells take distinct names, as
  # a netlist cannot give one name to both.
  $root setDoNotTouch 1
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }

  puts [format "reset tree %s: %d sinks, %d buffers removed, %d added, %d levels below the root" \
    [$root getName] [llength $sinks] [llength $old_buffers] $added $level]
  return [list [$root getName] [llength $sinks] [llength $old_buffers] $added [expr {$level + 1}]]
}
