# ============================================================================
# tight_registers.tcl : register endpoints below a late slack
# ============================================================================

# ----------------------------------------------------------------------------
# Open database
# ----------------------------------------------------------------------------
# A layout stage that has its design loaded and its wires estimated sources
# this file with TIGHT_OPEN set, and the table comes from that session's
# own timing, in the columns of the routed lists. Only TIGHT_THRESHOLD and
# TIGHT_PREFIX are read then, and a proc keeps the stage's variables apart.
if {[info exists ::env(TIGHT_OPEN)] && $::env(TIGHT_OPEN)} {
  proc tight_open {threshold prefix} {
    set async_names {}
    foreach pin [all_registers -async_pins] {
      dict set async_names [get_full_name $pin] 1
    }
    set data_pins {}
    foreach pin [all_registers -data_pins] {
      set ref [get_property [$pin instance] ref_name]
      if {[dict exists $async_names [get_full_name $pin]] || [string match RM_IHPSG13_* $ref]
          || $ref eq "orc_tile"} {
        continue
      }
      lappend data_pins $pin
    }
    if {![llength $data_pins]} {
      error "tight open: no flop data pins"
    }

    set rows {}
    foreach end [find_timing_paths -path_delay max -to $data_pins -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $threshold -sort_by_slack] {
      set slack [get_property $end slack]
      if {$slack >= $threshold} {
        continue
      }
      set pin [get_property $end endpoint]
      set register [string map {\\ {}} [get_full_name [$pin instance]]]
      set unit "(level)"
      set depth 0
      for {set at 0} {$at < [string length $register]} {incr at} {
        set char [string index $register $at]
        if {$char eq "\["} {
          incr depth
        } elseif {$char eq "\]"} {
          incr depth -1
        } elseif {$char eq "." && $depth == 0} {
          set unit [string range $register 0 [expr {$at - 1}]]
          break
        }
      }
      set start [get_property $end startpoint]
      lappend rows [list [string map {\\ {}} [get_full_name $pin]] $register \
                      [get_property [$pin instance] ref_name] $unit $slack \
                      [string map {\\ {}} [get_full_name $start]] \
                      [expr {[$start is_top_level_port] ? "port" : "register"}]]
    }
    set rows [lsort -real -index 4 $rows]

    file mkdir [file dirname $prefix]
    set table [open $prefix.tight.tsv w]
    puts $table [join {endpoint register cell unit slack_ns startpoint start_kind} "\t"]
    foreach row $rows {
      puts $table [join [lreplace $row 4 4 [format %.3f [lindex $row 4]]] "\t"]
    }
    close $table

    set units {}
    foreach row $rows {
      dict lappend units [lindex $row 3] [lindex $row 4]
    }
    set summary [open $prefix.tight.rpt w]
    foreach channel [list stdout $summary] {
      puts $channel [format "tight open: %d flop data pins, %d below %.2f ns late slack, worst %s" \
                       [llength $data_pins] [llength $rows] $threshold \
                       [expr {[llength $rows] ? [format "%+.3f ns" [lindex $rows 0 4]] : "none"}]]
      foreach unit [lsort [dict keys $units]] {
        set slacks [dict get $units $unit]
        puts $channel [format "  %-16s %9d %+9.3f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
      }
    }
    close $summary
    return [llength $rows]
  }
  tight_open $::env(TIGHT_THRESHOLD) $::env(TIGHT_PREFIX)
  return
}

set level     $::env(TIGHT_LEVEL)
set corner    $::env(TIGHT_CORNER)
set threshold $::env(TIGHT_THRESHOLD)
set design    $::env(TIGHT_DESIGN)
set prefix    $::env(TIGHT_PREFIX)
set label     "tight $level $corner"

proc stop {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach path [concat $::env(TIGHT_LIBS) $::env(TIGHT_NETLIST) $::env(TIGHT_SPEF) $::env(TIGHT_SDC)] {
  if {![file readable $path]} {
    stop "missing $path"
  }
}
if {![string is double -strict $threshold]} {
  stop "threshold $threshold is no number"
}
file mkdir [file dirname $prefix]

if {[catch {

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
foreach lib $::env(TIGHT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIGHT_NETLIST)
link_design $design
read_spef $::env(TIGHT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(TIGHT_SDC)
set period [get_property [get_clocks clk] period]
puts [format "%s: %s, clk period %.2f ns, threshold %.2f ns" $label $::env(TIGHT_SDC) $period $threshold]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without a wire counts only when its net has a load. Unused SRAM
# and tile outputs drive nets of one pin, which extraction leaves out.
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
# Flop data pins
# ----------------------------------------------------------------------------
# SRAMs and tile views are registers to the timer, and a spare gate cannot
# be cut into them, so only the flops' data pins are kept.
set async_names {}
foreach pin [all_registers -async_pins] {
  dict set async_names [get_full_name $pin] 1
}
set data_pins {}
foreach pin [all_registers -data_pins] {
  set ref [get_property [$pin instance] ref_name]
  if {[dict exists $async_names [get_full_name $pin]] || [string match RM_IHPSG13_* $ref]
      || $ref eq "orc_tile"} {
    continue
  }
  lappend data_pins $pin
}
if {![llength $data_pins]} {
  stop "no flop data pins in $design"
}

# First part of the instance name, outside brackets
proc unit_of {name} {
  set depth 0
  for {set at 0} {$at < [string length $name]} {incr at} {
    set char [string index $name $at]
    if {$char eq "\["} {
      incr depth
    } elseif {$char eq "\]"} {
      incr depth -1
    } elseif {$char eq "." && $depth == 0} {
      return [string range $name 0 [expr {$at - 1}]]
    }
  }
  return "(level)"
}

# ----------------------------------------------------------------------------
# Endpoints below the threshold
# ----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay max -to $data_pins -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $threshold -sort_by_slack]
set rows {}
foreach end $ends {
  set slack [get_property $end slack]
  if {$slack >= $threshold} {
    continue
  }
  set pin [get_property $end endpoint]
  set register [get_full_name [$pin instance]]
  set start [get_property $end startpoint]
  lappend rows [list [get_full_name $pin] $register [get_property [$pin instance] ref_name] \
                  [unit_of [string map {\\ {}} $register]] $slack [get_full_name $start] \
                  [expr {[$start is_top_level_port] ? "port" : "register"}]]
}
set rows [lsort -real -index 4 $rows]

set table [open $prefix.tight.tsv w]
puts $table [join {endpoint register cell unit slack_ns startpoint start_kind} "\t"]
foreach row $rows {
  puts $table [join [lreplace $row 4 4 [format %.3f [lindex $row 4]]] "\t"]
}
close $table

# ----------------------------------------------------------------------------
# Summary by unit
# ----------------------------------------------------------------------------
set units {}
set counts {}
set from_ports {}
foreach row $rows {
  lassign $row endpoint register cell unit slack start kind
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack $endpoint {}]
  }
  set entry [dict get $units $unit]
  dict set units $unit [lreplace $entry 2 2 [lsort -unique [concat [lindex $entry 2] [list $register]]]]
  dict lappend counts $unit $endpoint
  if {$kind eq "port"} {
    dict lappend from_ports $unit $endpoint
  }
}
set registers [llength [lsort -unique [lmap row $rows {lindex $row 1}]]]
set worst [expr {[llength $rows] ? [lindex $rows 0 4] : "none"}]

set summary [open $prefix.tight.rpt w]
foreach channel [list stdout $summary] {
  puts $channel [format "%s: %d flop data pins, %d below %.2f ns late slack on %d registers, worst %s" \
                   $label [llength $data_pins] [llength $rows] $threshold $registers \
                   [expr {$worst eq "none" ? $worst : [format "%+.3f ns" $worst]}]]
  puts $channel [format "  %-16s %9s %9s %10s %9s  %s" unit endpoints registers "from ports" worst "worst endpoint"]
  foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] slack endpoint names
    set ported [expr {[dict exists $from_ports $unit] ? [llength [dict get $from_ports $unit]] : 0}]
    puts $channel [format "  %-16s %9d %9d %10d %+9.3f  %s" $unit [llength [dict get $counts $unit]] \
                     [llength $names] $ported $slack $endpoint]
  }
}
close $summary

} error]} {
  stop "error: $error"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts [format "RESULT %s %s %.2f %d %s %d" $level $corner $threshold [llength $rows] $worst [llength $unannotated]]
