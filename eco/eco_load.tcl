# ============================================================================
# eco_load.tcl : design, views and kit settings of an ECO stage
# ============================================================================
# ECO_LEVEL names the level (tile or top). Both read the kit-update settings
# through KIT_SETTINGS, so the banned cells are barred and Metal2 to Metal5
# carry the new capacitance in every estimate.

set ::clock_tree_built 1

if {$::env(ECO_LEVEL) eq "tile"} {
  source $::env(FLOW_DIR)/tile_setup.tcl
} else {
  source flow/top/load.tcl
  read_views
  read_timing_libraries
  read_db $::env(IN_ODB)
  read_sdc $::env(TOP_SDC)
  load_wire_values
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
  set_dont_use $dont_use_cells

  proc connect_supplies {} {
    global_connect
  }
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Cell records
# ----------------------------------------------------------------------------
# Master, place and orientation of every instance, to find what a step
# changed and so which nets lose their wires.
proc cell_records {} {
  set records [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $records
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Signal nets of the given cells, and the nets named in extra, lose their
# detailed wires so that the router lays them again from the new guides.
proc destroy_wires {cells {extra {}}} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $extra {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return [list [dict size $nets] $destroyed]
}

# ----------------------------------------------------------------------------
# Placement of changed cells
# ----------------------------------------------------------------------------
# Unchanged cells are locked while the legalizer runs, so only new and
# resized cells move, into the gaps near their old place.
proc legalize_changed {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[dict get $before $name] eq $now} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_slacks {name} {
  report_worst_slack -max -digits 3 > $::reports/$name.wns.rpt
  report_tns -max -digits 3 >> $::reports/$name.wns.rpt
  set file [open $::reports/$name.wns.rpt a]
  foreach corner {slow fast} {
    puts $file [format "worst slack min %s %.3f" $corner [sta::worst_slack -min -corner $corner]]
  }
  close $file
  report_design_area >> $::reports/$name.wns.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -corner slow -fields {slew capacitance fanout} -digits 3 > $::reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 20 -corner fast -digits 3 > $::reports/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$name.drv.rpt
}

proc banned_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::kit_banned_cells} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Cost of a change at the endpoints
# ----------------------------------------------------------------------------
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e6} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  return $slacks
}

# Worst endpoints after a change, with their slack before it and the count
# of changed cells on the worst path to each.
proc report_cost {before changed name {count 40}} {
  set after [endpoint_slacks]
  set file [open $::reports/$name.cost.rpt w]
  set losses {}
  dict for {pin slack} $after {
    if {[dict exists $before $pin]} {
      lappend losses [expr {[dict get $before $pin] - $slack}]
    }
  }
  set losses [lsort -real -decreasing $losses]
  set total 0.0
  foreach loss $losses {
    set total [expr {$total + $loss}]
  }
  puts $file [format "endpoints               %d" [llength $losses]]
  puts $file [format "mean loss (ns)          %.3f" [expr {$total / max(1, [llength $losses])}]]
  puts $file [format "largest loss (ns)       %.3f" [lindex $losses 0]]
  foreach bound {0.1 0.2 0.3 0.5} {
    set over 0
    foreach loss $losses {
      if {$loss > $bound} {
        incr over
      }
    }
    puts $file [format "losing over %.1f ns      %d" $bound $over]
  }
  puts $file ""
  puts $file [format "%-60s %8s %8s %8s %6s" endpoint before after loss cells]
  set order [lsort -stride 2 -index 1 -real $after]
  foreach {pin slack} [lrange $order 0 [expr {2 * $count - 1}]] {
    set cells {}
    set pattern [string map {[ \\[ ] \\]} $pin]
    set target [get_pins -quiet $pattern]
    if {$target eq ""} {
      set target [get_ports -quiet $pattern]
    }
    foreach end [find_timing_paths -to $target -path_delay max] {
      foreach point [[$end path] pins] {
        set inst [get_full_name [$point instance]]
        if {$inst ne "" && [dict exists $changed $inst]} {
          dict set cells $inst 1
        }
      }
    }
    set was [expr {[dict exists $before $pin] ? [format %.3f [dict get $before $pin]] : "-"}]
    set loss [expr {$was eq "-" ? "-" : [format %.3f [expr {$was - $slack}]]}]
    puts $file [format "%-60s %8s %8.3f %8s %6d" $pin $was $slack $loss [dict size $cells]]
  }
  close $file
}
