# ============================================================================
# flat_timing.tcl : one mode and corner of the flat top
# ============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set label   "flat $mode $corner"
set reports $::env(FLAT_REPORT_DIR)

proc stop {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach path [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_SDC) \
                $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)] {
  if {![file readable $path]} {
    stop "missing $path"
  }
}

if {[catch {

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The tile's own netlist is read ahead of the top, and neither its LEF nor
# its Liberty view is loaded, so that every tile instance links to the
# routed cells. Hierarchy is kept because read_spef -path needs the tile's
# ports.
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# Instances of the tile are taken from the netlist's text, since linking
# gives each copy a module name of its own.
set netlist [open $::env(FLAT_TOP_NETLIST)]
set pattern [format {^\s*%s\s+\\?(\S+)\s*\(} $::env(FLAT_TILE)]
set tiles [lsort [lmap {line name} [regexp -all -inline -line $pattern [read $netlist]] {set name}]]
close $netlist
if {![llength $tiles]} {
  stop "no instance of $::env(FLAT_TILE) in $::env(FLAT_TOP_NETLIST)"
}
puts "$label: [llength $tiles] instances of $::env(FLAT_TILE) ([join $tiles {, }])"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
puts "$label: parasitics $::env(FLAT_TOP_SPEF), $::env(FLAT_TILE_SPEF) at each tile"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without a wire counts only when its net has a load. Unused SRAM
# outputs drive nets of one pin, which extraction leaves out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set dangling 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]]
                     + [llength [get_ports -quiet -of_objects $net]] < 2)} {
    incr dangling
  } else {
    lappend unannotated $name
  }
}
puts "$label: [llength $unannotated] loaded nets without parasitics, $dangling drivers without a load"
foreach name [lrange $unannotated 0 9] {
  puts "  unannotated $name"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

set prefix $reports/${mode}_$corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $prefix.hold.rpt

# ----------------------------------------------------------------------------
# Paths by level
# ----------------------------------------------------------------------------
# Paths are sorted by where they start and end: within the top, within the
# tiles, or across a tile's ports in either direction. Ports of the top
# count as the top's side.
set inside {}
foreach tile $tiles {
  lappend inside "$tile/*"
}

proc in_tile {pin} {
  set name [get_full_name $pin]
  foreach pattern $::inside {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set top_starts [all_inputs]
set tile_starts {}
foreach pin [all_registers -clock_pins] {
  if {[in_tile $pin]} {
    lappend tile_starts $pin
  } else {
    lappend top_starts $pin
  }
}
set top_ends [all_outputs]
set tile_ends {}
foreach pin [all_registers -data_pins] {
  if {[in_tile $pin]} {
    lappend tile_ends $pin
  } else {
    lappend top_ends $pin
  }
}

set regions [list \
  "top"    $top_starts  $top_ends \
  "tiles"  $tile_starts $tile_ends \
  "into"   $top_starts  $tile_ends \
  "out of" $tile_starts $top_ends]

# The session's own check goes to the log, both checks to the report
set levels [open $prefix.levels.rpt w]
foreach side {max min} check {setup hold} {
  set shown [expr {($side eq "max") == ($::env(FLAT_ROLE) eq "slow")}]
  foreach {region from to} $regions {
    set ends [find_timing_paths -path_delay $side -from $from -to $to \
                -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 4] {
      set line [format "  %-5s %-6s %+8.3f  %s -> %s" $check $region [get_property $end slack] \
                  [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      puts $levels $line
      if {$shown && $end eq [lindex $ends 0]} {
        puts $line
      }
    }
    if {![llength $ends]} {
      puts $levels [format "  %-5s %-6s no path" $check $region]
    }
  }
}
puts $levels ""
close $levels

foreach side {max min} {
  report_checks -path_delay $side -from $top_starts -to $tile_ends -digits 3 >> $prefix.levels.rpt
  report_checks -path_delay $side -from $tile_starts -to $top_ends -digits 3 >> $prefix.levels.rpt
}

} error]} {
  stop "error: $error"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# One line for the summary of the four sessions, slacks in ns
puts [format "RESULT %s %s %.3f %.3f %.3f %.3f %d" $mode $corner \
        $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated]]
