# ============================================================================
# spare_place.tcl : spare modules on a staggered grid
# ============================================================================
# Instances are named spare_mNN_<cell>_<i> and tie nets spare_mNN_tie_<j>,
# with NN counted row by row from the lower left, and later checks read
# those names. A grid point in a macro, its halo, a channel between tile
# columns or outside the logic region gets no module. Modules added for
# the capacity of the tight register groups follow the grid's.

source [file dirname [info script]]/../eco_load.tcl

set db      [ord::get_db]
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set halo    [expr {round($::env(SPARE_HALO) * $dbu)}]
set fanout  $::env(SPARE_TIE_FANOUT)

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Module contents
# ----------------------------------------------------------------------------
# Every signal input of the logic cells, the flop's clock included, counts
# towards the tie loads.
set cells  {}
set inputs 0
foreach pair $::env(SPARE_MODULE) {
  lassign [split $pair :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare: no cell $name"
  }
  if {$name in $kit_banned_cells} {
    error "spare: $name is banned by the kit update"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr inputs $count
    }
  }
  lappend cells $name $count
}
set ties [expr {($inputs + $fanout - 1) / $fanout}]
lappend cells sg13g2_tielo $ties sg13g2_tiehi 1

set module_width 0
set widths {}
foreach {name count} $cells {
  set width [[$db findMaster $name] getWidth]
  for {set i 0} {$i < $count} {incr i} {
    lappend widths $width
  }
  incr module_width [expr {$count * $width}]
}
set widths [lsort -integer -decreasing $widths]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts "spare: module of [llength $widths] cells, $inputs inputs on $ties tie cells,\
  [format %.2f [expr {double($module_width) * $row_height / $dbu / $dbu}]] um2"

# ----------------------------------------------------------------------------
# Logic region
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_rect [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set band $core_rect

set macros {}
set tiles  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macros [$inst getName] $rect
    if {$::env(ECO_LEVEL) eq "top" && [$master getName] eq $::env(TILE_DESIGN)} {
      lappend tiles $rect
    }
  }
}

# At the top the logic region is the band between the two tile rows, and
# the channels are the gaps between the tiles of a row.
set channels {}
if {[llength $tiles]} {
  set bottoms [lsort -integer -unique [lmap tile $tiles {lindex $tile 1}]]
  if {[llength $bottoms] != 2} {
    error "spare: tiles stand in [llength $bottoms] rows, not two"
  }
  set band_low  [$die yMin]
  set band_high [$die yMax]
  foreach tile $tiles {
    lassign $tile x0 y0 x1 y1
    if {$y0 == [lindex $bottoms 0]} {
      set band_low [expr {max($band_low, $y1)}]
    } else {
      set band_high [expr {min($band_high, $y0)}]
    }
  }
  set band [list [$die xMin] $band_low [$die xMax] $band_high]
  puts "spare: band between the tile rows from [um $band_low] to [um $band_high] um"
  foreach bottom $bottoms {
    set row [lsort -integer -index 0 [lmap tile $tiles {
      expr {[lindex $tile 1] == $bottom ? $tile : [continue]}
    }]]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set left  [lindex $row [expr {$i - 1}]]
      set right [lindex $row $i]
      lappend channels [list [lindex $left 2] [expr {max([lindex $left 1], [lindex $right 1])}] \
                             [lindex $right 0] [expr {min([lindex $left 3], [lindex $right 3])}]]
    }
  }
}

proc inside {x y rect {margin 0}} {
  lassign $rect x0 y0 x1 y1
  expr {$x >= $x0 - $margin && $x < $x1 + $margin && $y >= $y0 - $margin && $y < $y1 + $margin}
}

proc skip_reason {x y} {
  foreach {name rect} $::macros {
    if {[inside $x $y $rect]} {
      return "in $name"
    }
  }
  foreach rect $::channels {
    if {[inside $x $y $rect]} {
      return "in the channel between tile columns"
    }
  }
  foreach {name rect} $::macros {
    if {[inside $x $y $rect $::halo]} {
      return "in the halo of $name"
    }
  }
  if {![inside $x $y $::core_rect]} {
    return "outside the core"
  }
  if {![inside $x $y $::band]} {
    return "outside the band between the tile rows"
  }
  return ""
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Rows are centred in the height of the logic region (the core, or at the
# top the band clear of the tiles' halos), and every odd row is shifted by
# half a column. The lattice's farthest point then lies 86.6 um from a
# module at 150 x 130 um. Where a row's legal stretch ends more than half a
# column from its last lattice point, at the core's edge or at a macro's
# halo, a point is added just inside that end, because the lattice alone
# leaves up to a column there.
lassign $band region_x0 region_y0 region_x1 region_y1
if {[llength $tiles]} {
  incr region_y0 $halo
  incr region_y1 -$halo
}
set region_y0 [expr {max($region_y0, [$core yMin])}]
set region_y1 [expr {min($region_y1, [$core yMax])}]
set height [expr {$region_y1 - $region_y0}]
set rows   [expr {max(1, ($height + $pitch_y - 1) / $pitch_y)}]
set first_y [expr {$region_y0 + ($height - ($rows - 1) * $pitch_y) / 2}]
set width  [expr {[$core xMax] - [$core xMin]}]
set columns [expr {max(1, ($width + $pitch_x - 1) / $pitch_x)}]
set first_x [expr {[$core xMin] + ($width - ($columns - 1) * $pitch_x) / 2}]
set inset  [expr {round(15 * $dbu)}]
set step   [expr {round(0.48 * $dbu)}]

# Legal stretches of a row, from the skip rule sampled at every site
proc stretches {y} {
  set found {}
  set open ""
  for {set x [$::core xMin]} {$x <= [$::core xMax]} {incr x $::step} {
    set legal [expr {[skip_reason $x $y] eq ""}]
    if {$legal && $open eq ""} {
      set open $x
    } elseif {!$legal && $open ne ""} {
      lappend found [list $open [expr {$x - $::step}]]
      set open ""
    }
  }
  if {$open ne ""} {
    lappend found [list $open [$::core xMax]]
  }
  return $found
}

set points {}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$first_y + $row * $pitch_y}]
  set lattice {}
  for {set x [expr {$first_x + ($row % 2) * $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    lappend lattice $x
  }
  set row_points {}
  foreach x $lattice {
    lappend row_points [list $x [skip_reason $x $y]]
  }
  foreach stretch [stretches $y] {
    lassign $stretch x0 x1
    set inner {}
    foreach x $lattice {
      if {$x >= $x0 && $x <= $x1} {
        lappend inner $x
      }
    }
    if {$x1 - $x0 < 2 * $inset} {
      continue
    }
    set low  [expr {[llength $inner] ? [lindex $inner 0] : $x1 + $pitch_x}]
    set high [expr {[llength $inner] ? [lindex $inner end] : $x0 - $pitch_x}]
    if {$low - $x0 > $pitch_x / 2} {
      lappend row_points [list [expr {$x0 + $inset}] ""]
    }
    if {$x1 - $high > $pitch_x / 2 && ($x1 - $inset) - ($x0 + $inset) > $pitch_x / 2} {
      lappend row_points [list [expr {$x1 - $inset}] ""]
    }
  }
  set column 0
  foreach point [lsort -integer -index 0 $row_points] {
    lappend points [list $row $column [lindex $point 0] $y [lindex $point 1]]
    incr column
  }
}
set kept [llength [lmap point $points {expr {[lindex $point 4] eq "" ? 1 : [continue]}}]]
set digits [expr {max(2, [string length [expr {$kept - 1}]])}]

# ----------------------------------------------------------------------------
# Placed or routed database
# ----------------------------------------------------------------------------
# A placed database has neither wires nor fill. Its modules take their room
# from fill placed here for them and taken out again at the end, and their
# tie nets are left to the flow's router.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set own_fill 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set own_fill 0
    break
  }
}
if {$own_fill} {
  if {![info exists ::env(SPARE_FILL_CELLS)]} {
    error "spare: no fill cells to take the modules' room from, and SPARE_FILL_CELLS names none"
  }
  filler_placement $::env(SPARE_FILL_CELLS)
}
puts "spare: [expr {$routed ? "routed" : "placed"}] database,\
  [expr {$own_fill ? "fill placed for the modules' room" : "room from its fill"}]"

# ----------------------------------------------------------------------------
# Tight registers
# ----------------------------------------------------------------------------
# SPARE_TIGHT names a list of tight registers, as a table with a register
# column or one name a line. SPARE_TIGHT_SLACK makes the list here from
# placement timing instead. The stage was loaded with the propagated clock
# of a built tree, which a placed database does not have yet, so the clocks
# are made ideal and the constraints read again before the wires are
# estimated.
if {[info exists ::env(SPARE_TIGHT)] && [info exists ::env(SPARE_TIGHT_SLACK)]} {
  error "spare: SPARE_TIGHT and SPARE_TIGHT_SLACK both set, give one"
}
set tight_file ""
if {[info exists ::env(SPARE_TIGHT_SLACK)]} {
  if {$routed} {
    error "spare: SPARE_TIGHT_SLACK times estimated placement wires, a routed database takes SPARE_TIGHT"
  }
  set ::clock_tree_built 0
  unset_propagated_clock [all_clocks]
  if {$::env(ECO_LEVEL) eq "tile"} {
    read_constraints
  } else {
    read_sdc $::env(TOP_SDC)
  }
  estimate_parasitics -placement
  set ::env(TIGHT_OPEN)      1
  set ::env(TIGHT_THRESHOLD) $::env(SPARE_TIGHT_SLACK)
  set ::env(TIGHT_PREFIX)    $reports/place
  source [file dirname [info script]]/../../scripts/tight_registers.tcl
  set tight_file $reports/place.tight.tsv
} elseif {[info exists ::env(SPARE_TIGHT)]} {
  set tight_file $::env(SPARE_TIGHT)
}

proc read_tight {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set found [dict create]
  set column -1
  set at_slack -1
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {$column < 0} {
      set column [lsearch -exact $fields register]
      set at_slack [lsearch -exact $fields slack_ns]
      if {$column >= 0} {
        continue
      }
      set column 0
    }
    set name [lindex $fields $column]
    set slack [expr {$at_slack >= 0 ? [lindex $fields $at_slack] : 0.0}]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

# Each bit is {name group x y slack}, tightest first. The group is the RTL
# register name, without the synthesis suffix and the bit indices.
set tight_bits {}
if {$tight_file ne ""} {
  dict for {name slack} [read_tight $tight_file] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "spare: tight register $name of $tight_file is not in the design"
    }
    set plain [string map {\\ {}} $name]
    set base [lindex [split $plain $] 0]
    regsub {(\[\d+\])+$} [expr {$base eq "" ? $plain : $base}] {} group
    set box [$inst getBBox]
    lappend tight_bits [list $plain $group [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                          [expr {([$box yMin] + [$box yMax]) / 2.0}] $slack]
  }
  set tight_bits [lsort -real -index 4 [lsort -index 0 $tight_bits]]
  if {![llength $tight_bits]} {
    error "spare: no tight register in $tight_file"
  }
  puts "spare: [llength $tight_bits] tight registers from $tight_file"
}

# ----------------------------------------------------------------------------
# Fill cells by bin
# ----------------------------------------------------------------------------
set bin [expr {10 * $dbu}]
set fills [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend fills "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
  }
}

proc inside_window {members window} {
  lassign $window x0 y0 x1 y1
  foreach inst $members {
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
      return 0
    }
  }
  return 1
}

proc window_fills {x0 y0 x1 y1} {
  set found {}
  for {set bx [expr {$x0 / $::bin - 1}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin - 1}]} {$by <= $y1 / $::bin} {incr by} {
      if {![dict exists $::fills "$bx,$by"]} {
        continue
      }
      foreach inst [dict get $::fills "$bx,$by"] {
        if {[dict exists $::taken $inst]} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          lappend found $inst
        }
      }
    }
  }
  return $found
}

# Abutting fill cells of one row form one gap. The module fits when its
# cells, widest first, each find a gap, and the gaps hold a quarter more
# than the module, so that the legalizer, which takes the nearest sites,
# never has to leave the window.
proc module_fits {found} {
  set spans {}
  foreach inst $found {
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box xMin] [$box xMax]]
  }
  set gaps {}
  set free 0
  set last {}
  foreach span [lsort -integer -index 0 [lsort -integer -index 1 $spans]] {
    lassign $span y x0 x1
    incr free [expr {$x1 - $x0}]
    if {[llength $last] && [lindex $last 0] == $y && [lindex $last 2] == $x0} {
      lset last 2 $x1
    } else {
      if {[llength $last]} {
        lappend gaps [expr {[lindex $last 2] - [lindex $last 1]}]
      }
      set last $span
    }
  }
  if {[llength $last]} {
    lappend gaps [expr {[lindex $last 2] - [lindex $last 1]}]
  }
  if {$free < 1.25 * $::module_width} {
    return 0
  }
  foreach width $::widths {
    set placed 0
    for {set i 0} {$i < [llength $gaps]} {incr i} {
      if {[lindex $gaps $i] >= $width} {
        lset gaps $i [expr {[lindex $gaps $i] - $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
if {$routed} {
  set_global_routing_layer_adjustment Metal2 $::env(GR_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GR_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(GR_ADJUST_UPPER)
  global_route -start_incremental
}

# The top's database was read from DEF, which drops the connection rules,
# so they are set again here and kept for the later stages.
if {$::env(ECO_LEVEL) eq "top"} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
}

set before  [cell_records]
set placed_before $before
set limit   [expr {min($pitch_x, $pitch_y) / 2}]
set step    [expr {$dbu}]
set modules {}
set taken   [dict create]
set index   0
set removed 0

# The window grows a micron a side until the module fits in its fill. A
# point with no room within half a row pitch gets no module, and an empty
# result says so.
proc place_module {prefix x y} {
  global db block dbu cells taken removed placed_before limit step
  set half [expr {5 * $dbu}]
  while {1} {
    set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    set found [window_fills {*}$window]
    if {[module_fits $found]} {
      break
    }
    incr half $step
    if {$half > $limit} {
      return ""
    }
  }
  foreach inst $found {
    dict set taken $inst 1
    odb::dbInst_destroy $inst
  }
  incr removed [llength $found]

  set members {}
  foreach {name count} $cells {
    set master [$db findMaster $name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master "${prefix}_[string range $name 7 end]_$i"]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend members $inst
    }
  }

  # Each module is legalized before the next is made, so that a neighbour
  # never takes the sites freed for it. Fill under Metal1 wires takes no
  # cell, so a module that leaves its window gets a wider one.
  connect_supplies
  while {1} {
    legalize_changed $placed_before
    if {[inside_window $members $window]} {
      break
    }
    incr half [expr {5 * $dbu}]
    if {$half > $limit} {
      error "spare: $prefix at ([um $x], [um $y]) does not legalize within [um $limit] um"
    }
    set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    set more [window_fills {*}$window]
    foreach inst $more {
      dict set taken $inst 1
      odb::dbInst_destroy $inst
    }
    incr removed [llength $more]
    lappend found {*}$more
    foreach inst $members {
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
  }
  set placed_before [cell_records]
  return [list $x $y $window $members [llength $found]]
}

for {set position 0} {$position < [llength $points]} {incr position} {
  lassign [lindex $points $position] row column x y reason
  if {$reason ne ""} {
    continue
  }
  set prefix [format "spare_m%0*d" $digits $index]
  set module [place_module $prefix $x $y]
  if {$module eq ""} {
    lset points $position 4 "no free sites within [um $limit] um"
    puts "spare: point ([um $x], [um $y]) skipped, no free sites within [um $limit] um"
    continue
  }
  dict set modules $prefix $module
  incr index
}
puts "spare: $index modules placed, [expr {[llength $points] - $index}] grid points skipped,\
  $removed fill cells taken out"
set lattice_modules $index

# ----------------------------------------------------------------------------
# Capacity of the tight register groups
# ----------------------------------------------------------------------------
# Every tight bit needs a free logic gate of its own within the reach, all
# groups at once, and each group on its own needs the module's mix for its
# bits and a flop within the reach of any of its bits. A bit beyond the
# reach of every module's centre counts as short too, as in the check.
# While a group is short, a module is added at the legal point with room
# nearest the centre of its short bits, or of all its bits when only the
# mix is short.
set reach [expr {round(([info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 100) * $dbu)}]
set logic_counts [dict create]
set logic_gates 0
set flop_cell ""
foreach {name count} $cells {
  if {$name in {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  if {[[$db findMaster $name] isSequential]} {
    set flop_cell $name
  } else {
    dict set logic_counts $name $count
    incr logic_gates $count
  }
}
set groups [dict create]
for {set bit 0} {$bit < [llength $tight_bits]} {incr bit} {
  dict lappend groups [lindex $tight_bits $bit 1] $bit
}

proc demand {bits} {
  set wanted [dict create]
  dict for {name count} $::logic_counts {
    dict set wanted $name [expr {($bits * $count + $::logic_gates - 1) / $::logic_gates}]
  }
  if {$::flop_cell ne ""} {
    dict set wanted $::flop_cell 1
  }
  return $wanted
}

proc augment {bit} {
  foreach gate [dict get $::reachable $bit] {
    if {[info exists ::seen($gate)]} {
      continue
    }
    set ::seen($gate) 1
    if {![info exists ::owner($gate)] || [augment $::owner($gate)]} {
      set ::owner($gate) $bit
      return 1
    }
  }
  return 0
}

# State of each group: {missing unserved supply far}, the gates missing
# from its mix by cell, its bits left without a gate, its gates in reach
# and its bits beyond the reach of every module's centre
proc capacity_state {} {
  set bound [expr {double($::reach) * $::reach}]
  set gates {}
  set centres {}
  dict for {prefix module} $::modules {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst [lindex $module 3] {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      set master [[$inst getMaster] getName]
      if {[dict exists $::logic_counts $master] || $master eq $::flop_cell} {
        set box [$inst getBBox]
        lappend gates [list [$inst getName] $master [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }

  # Mix of each group on its own
  set state [dict create]
  dict for {group members} $::groups {
    set supply [dict create]
    foreach gate $gates {
      lassign $gate name master gate_x gate_y
      foreach bit $members {
        lassign [lindex $::tight_bits $bit] - - x y
        if {($gate_x - $x) ** 2 + ($gate_y - $y) ** 2 <= $bound} {
          dict incr supply $master
          break
        }
      }
    }
    set missing [dict create]
    dict for {master count} [demand [llength $members]] {
      set have [expr {[dict exists $supply $master] ? [dict get $supply $master] : 0}]
      if {$have < $count} {
        dict set missing $master [expr {$count - $have}]
      }
    }
    set far {}
    foreach bit $members {
      lassign [lindex $::tight_bits $bit] - - x y
      set inside 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        if {($centre_x - $x) ** 2 + ($centre_y - $y) ** 2 <= $bound} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend far $bit
      }
    }
    dict set state $group [list $missing {} $supply $far]
  }

  # A gate of its own for every bit, all groups at once
  set ::reachable [dict create]
  for {set bit 0} {$bit < [llength $::tight_bits]} {incr bit} {
    lassign [lindex $::tight_bits $bit] - - x y
    set near {}
    foreach gate $gates {
      lassign $gate name master gate_x gate_y
      set distance [expr {($gate_x - $x) ** 2 + ($gate_y - $y) ** 2}]
      if {$master ne $::flop_cell && $distance <= $bound} {
        lappend near [list $distance $name]
      }
    }
    dict set ::reachable $bit [lmap entry [lsort -real -index 0 $near] {lindex $entry 1}]
  }
  array unset ::owner
  for {set bit 0} {$bit < [llength $::tight_bits]} {incr bit} {
    array unset ::seen
    if {![augment $bit]} {
      set group [lindex $::tight_bits $bit 1]
      set entry [dict get $state $group]
      dict set state $group [lreplace $entry 1 1 [concat [lindex $entry 1] $bit]]
    }
  }
  return $state
}

proc group_shortfall {entry} {
  lassign $entry missing unserved supply far
  expr {[tcl::mathop::+ 0 {*}[dict values $missing]] + [llength $unserved] + [llength $far]}
}

proc total_shortfall {state} {
  set total 0
  dict for {group entry} $state {
    incr total [group_shortfall $entry]
  }
  return $total
}

# Centre of the bits, or the bit nearest it when the centre lies beyond
# half the reach of every one of them, as between the ends of a wide group
proc fill_target {bits} {
  set sum_x 0.0
  set sum_y 0.0
  foreach bit $bits {
    lassign [lindex $::tight_bits $bit] - - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $bits]}]
  set centre_y [expr {$sum_y / [llength $bits]}]
  set nearest {}
  foreach bit $bits {
    lassign [lindex $::tight_bits $bit] - - x y
    lappend nearest [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x $y]
  }
  lassign [lindex [lsort -real -index 0 $nearest] 0] distance x y
  if {$distance > $::reach / 2} {
    return [list [expr {round($x)}] [expr {round($y)}]]
  }
  return [list [expr {round($centre_x)}] [expr {round($centre_y)}]]
}

# Legal points in rings of 10 um around the target, out to half the reach
proc fill_candidates {x y} {
  set found {}
  set ring [expr {10 * $::dbu}]
  for {set count 0} {$count * $ring <= $::reach / 2} {incr count} {
    set radius [expr {$count * $ring}]
    set spokes [expr {max(1, 8 * $count)}]
    for {set spoke 0} {$spoke < $spokes} {incr spoke} {
      set angle [expr {2 * acos(-1) * $spoke / $spokes}]
      set point_x [expr {$x + round($radius * cos($angle))}]
      set point_y [expr {$y + round($radius * sin($angle))}]
      if {[skip_reason $point_x $point_y] eq ""} {
        lappend found [list $point_x $point_y]
      }
    }
  }
  return $found
}

set added {}
set capacity {}
if {[llength $tight_bits]} {
  set capacity [capacity_state]
  set need [total_shortfall $capacity]
  puts "spare: [dict size $groups] tight groups of [llength $tight_bits] bits, shortfall $need on the grid"
  while {$need > 0} {
    set chosen ""
    set largest 0
    dict for {group entry} $capacity {
      set short [group_shortfall $entry]
      if {$short > $largest} {
        set chosen  $group
        set largest $short
      }
    }
    lassign [dict get $capacity $chosen] missing unserved supply far
    set needy [lsort -integer -unique [concat $unserved $far]]
    set target [fill_target [expr {[llength $needy] ? $needy : [dict get $groups $chosen]}]]
    set prefix [format "spare_m%0*d" $digits $index]
    set module ""
    foreach point [fill_candidates {*}$target] {
      set module [place_module $prefix {*}$point]
      if {$module ne ""} {
        break
      }
    }
    if {$module eq ""} {
      error "spare: no room for a module within [um [expr {$reach / 2}]] um of\
        ([um [lindex $target 0]], [um [lindex $target 1]]) for $chosen"
    }
    dict set modules $prefix $module
    lappend added [list $prefix $chosen]
    incr index
    set capacity [capacity_state]
    set was  $need
    set need [total_shortfall $capacity]
    puts "spare: $prefix at ([um [lindex $module 0]], [um [lindex $module 1]]) for $chosen, shortfall $need"
    if {$need >= $was} {
      error "spare: $prefix added for $chosen left the shortfall at $need"
    }
  }
  puts "spare: [llength $added] modules added for capacity"
}

# More modules than the grid's can need a wider number, and every module
# then takes it, so that the names keep one width.
set wide [expr {max(2, [string length [expr {$index - 1}]])}]
if {$wide > $digits} {
  set renamed [dict create]
  dict for {prefix module} $modules {
    set new [format "spare_m%0*d" $wide [scan [string range $prefix 7 end] %d]]
    foreach inst [lindex $module 3] {
      set name [$inst getName]
      if {![$inst rename $new[string range $name [string length $prefix] end]]} {
        error "spare: $name not renamed"
      }
    }
    dict set renamed $new $module
  }
  set modules $renamed
  set added [lmap entry $added {
    lassign $entry prefix group
    list [format "spare_m%0*d" $wide [scan [string range $prefix 7 end] %d]] $group
  }]
  set digits $wide
}


# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# Once placed, the inputs and the tie cells of a module are each taken in
# row order, and the inputs are dealt out to the tie cells in runs, so that
# each tie net stays short.
proc by_place {pairs} {
  set keyed {}
  foreach {inst item} $pairs {
    lassign [$inst getLocation] x y
    lappend keyed [list $y $x $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

dict for {prefix module} $modules {
  lassign $module x y window members
  set lows {}
  set pins {}
  foreach inst $members {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      lappend lows $inst $inst
    } elseif {$master ne "sg13g2_tiehi"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} {
          lappend pins $inst $iterm
        }
      }
    }
  }
  set pins  [by_place $pins]
  set lows  [by_place $lows]
  set share [expr {([llength $pins] + [llength $lows] - 1) / [llength $lows]}]
  set at 0
  foreach low $lows {
    regexp {_(\d+)$} [$low getName] -> number
    set net [odb::dbNet_create $block "${prefix}_tie_$number"]
    [$low findITerm L_LO] connect $net
    foreach iterm [lrange $pins $at [expr {$at + $share - 1}]] {
      $iterm connect $net
    }
    incr at $share
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Each cell must lie in its module's window, which is all the legalizer had
# free, and have both supplies.
set area 0.0
set largest 0
dict for {prefix module} $modules {
  lassign $module x y window members
  foreach inst $members {
    set box [$inst getBBox]
    lassign $window x0 y0 x1 y1
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
      error "spare: [$inst getName] left its window"
    }
    foreach pin {VDD VSS} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        error "spare: [$inst getName] $pin is not connected"
      }
    }
    set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    set moved [expr {abs([$box xMin] + [$box dx] / 2 - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
    set largest [expr {max($largest, $moved)}]
  }
}
set count [expr {[dict size $modules] * [llength $widths]}]
puts "spare: $count cells, [format %.2f $area] um2, largest distance from a grid point [um $largest] um"

# Repair and sizing leave the spares as they are.
dict for {prefix module} $modules {
  foreach inst [lindex $module 3] {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Routes of the tie nets
# ----------------------------------------------------------------------------
if {$routed} {
  set changed [changed_cells $before]
  lassign [destroy_wires $changed] touched destroyed
  puts "spare: [llength $changed] cells changed, $touched nets touched, $destroyed wires destroyed"
  global_route -end_incremental -congestion_report_file $reports/place.congestion.rpt -verbose
} else {
  puts "spare: tie nets left for the router"
}

set banned [banned_count]
if {$banned > 0} {
  error "$banned banned instances after the spares"
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
set grid [open $reports/place.grid.rpt w]
puts $grid [format "%-5s %-6s %10s %10s  %s" row column x_um y_um module]
set index 0
foreach point $points {
  lassign $point row column x y reason
  if {$reason eq ""} {
    set prefix [format "spare_m%0*d" $digits $index]
    lassign [dict get $modules $prefix] - - window - taken
    lassign $window x0 y0 x1 y1
    set reason "$prefix, window [um [expr {$x1 - $x0}]] um square, $taken fill cells out"
    incr index
  } else {
    set reason "skipped, $reason"
  }
  puts $grid [format "%-5d %-6d %10s %10s  %s" $row $column [um $x] [um $y] $reason]
}
foreach entry $added {
  lassign $entry prefix group
  lassign [dict get $modules $prefix] x y window - taken
  lassign $window x0 y0 x1 y1
  puts $grid [format "%-5s %-6s %10s %10s  %s" fill - [um $x] [um $y] \
                "$prefix for $group, window [um [expr {$x1 - $x0}]] um square, $taken fill cells out"]
}
close $grid

set summary [open $reports/place.summary.rpt w]
puts $summary [format "%-28s %d" "grid points" [llength $points]]
puts $summary [format "%-28s %d" "modules" [dict size $modules]]
puts $summary [format "%-28s %d" "grid points skipped" [expr {[llength $points] - $lattice_modules}]]
puts $summary [format "%-28s %d" "cells per module" [llength $widths]]
puts $summary [format "%-28s %d" "spare cells" $count]
puts $summary [format "%-28s %.2f" "spare area (um2)" $area]
puts $summary [format "%-28s %d" "fill cells taken out" $removed]
if {[llength $tight_bits]} {
  set short_groups 0
  dict for {group entry} $capacity {
    if {[group_shortfall $entry]} {
      incr short_groups
    }
  }
  puts $summary [format "%-28s %d" "modules added for capacity" [llength $added]]
  puts $summary [format "%-28s %d" "tight registers" [llength $tight_bits]]
  puts $summary [format "%-28s %d" "tight groups" [dict size $groups]]
  puts $summary [format "%-28s %d" "tight groups short" $short_groups]
}
close $summary

# Capacity by group, each cell's gates in reach against the demand
if {[llength $tight_bits]} {
  set masters [concat [dict keys $logic_counts] $flop_cell]
  set file [open $reports/place.capacity.rpt w]
  puts $file "reach [um $reach] um, [llength $tight_bits] tight registers from $tight_file"
  puts $file "per cell the free gates within the reach of the group's bits and the demand, the bits with"
  puts $file "a gate of their own, the bits beyond the reach of every module's centre and the shortfall"
  puts $file [format "%-24s %4s %7s %s %7s %6s  %s" group bits slack \
                [join [lmap master $masters {format %9s [string range $master 7 end]}] " "] served beyond shortfall]
  dict for {group members} $groups {
    lassign [dict get $capacity $group] missing unserved supply far
    set wanted [demand [llength $members]]
    set columns [lmap master $masters {
      format "%4d/%-4d" [expr {[dict exists $supply $master] ? [dict get $supply $master] : 0}] \
        [dict get $wanted $master]
    }]
    set slack [tcl::mathfunc::min {*}[lmap bit $members {lindex $tight_bits $bit 4}]]
    set count [llength $members]
    puts $file [format "%-24s %4d %+7.3f %s %3d/%-3d %6d  %d" $group $count $slack [join $columns " "] \
                  [expr {$count - [llength $unserved]}] $count [llength $far] \
                  [group_shortfall [dict get $capacity $group]]]
  }
  close $file
}

set listing [open $::env(ECO_DIR)/replaced.tsv w]
puts $listing "instance\tbanned cell\tdirect inputs\tnew cells"
dict for {prefix module} $modules {
  set names [lmap inst [lindex $module 3] {format %s=%s [$inst getName] [[$inst getMaster] getName]}]
  puts $listing "$prefix\tspare module\t-\t[join $names { }]"
}
close $listing

if {$own_fill} {
  remove_fillers
  check_placement
}

write_db  $::env(OUT_ODB)
write_def $::env(OUT_DEF)
