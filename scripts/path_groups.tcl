# ============================================================================
# path_groups.tcl : worst path of each group at one corner
# ============================================================================

set level   $::env(GROUPS_LEVEL)
set corner  $::env(GROUPS_CORNER)
set period  $::env(GROUPS_PERIOD)
set design  $::env(GROUPS_DESIGN)
set reports $::env(GROUPS_REPORT_DIR)
set prefix  $reports/${level}_$corner
set label   "groups $level $corner $period"

proc stop {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

if {$level ni {tile top flat}} {
  stop "GROUPS_LEVEL must be tile, top or flat, not $level"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [concat $::env(GROUPS_LIBS) $::env(GROUPS_NETLIST) $::env(GROUPS_SPEF) $::env(GROUPS_SDC)]
if {$level eq "flat"} {
  lappend inputs $::env(GROUPS_TILE_NETLIST) $::env(GROUPS_TILE_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "missing $path"
  }
}
file mkdir $reports

if {[catch {

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# At the top level the tile links to its Liberty view. The flat level reads
# the tile's routed netlist ahead of the top and keeps the hierarchy, which
# read_spef -path needs.
foreach lib $::env(GROUPS_LIBS) {
  read_liberty $lib
}
if {$level eq "flat"} {
  read_verilog $::env(GROUPS_TILE_NETLIST)
}
read_verilog $::env(GROUPS_NETLIST)
# OpenSTA keeps the hierarchy by itself, OpenROAD only when told.
if {$level eq "flat" && [info commands ::ord::get_db] ne ""} {
  link_design -hier $design
} else {
  link_design $design
}

set tile_cell [expr {[info exists ::env(GROUPS_TILE)] ? $::env(GROUPS_TILE) : "orc_tile"}]
set tiles {}
if {$level ne "tile"} {
  set netlist [open $::env(GROUPS_NETLIST)]
  set pattern [format {^\s*%s\s+\\?(\S+)\s*\(} $tile_cell]
  set tiles [lsort [lmap {line name} [regexp -all -inline -line $pattern [read $netlist]] {set name}]]
  close $netlist
  if {![llength $tiles]} {
    stop "no instance of $tile_cell in $::env(GROUPS_NETLIST)"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(GROUPS_SPEF)
if {$level eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile $::env(GROUPS_TILE_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Constraints at the period
# ----------------------------------------------------------------------------
# The copy differs from the SDC in the one line that sets the core period.
# Every budget that the SDC derives from it follows, and delays given in ns
# stay.
set source [open $::env(GROUPS_SDC)]
set text [read $source]
close $source
set line_pattern {^set +(period|core_period) +[0-9.]+ *$}
set found [regexp -all -line $line_pattern $text]
if {$found != 1} {
  stop "$found lines set the core period in $::env(GROUPS_SDC), expected 1"
}
regsub -line {^(set +(?:period|core_period) +)[0-9.]+ *$} $text "\\1$period" text
set sdc $reports/[file rootname [file tail $::env(GROUPS_SDC)]].$period.sdc
set copy [open $sdc w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $sdc

set clock [get_clocks clk]
set clock_period [get_property $clock period]
if {abs($clock_period - $period) > 1e-6} {
  stop "clock clk has a period of $clock_period ns in $sdc, expected $period"
}
puts "$label: $sdc, clk period $clock_period ns"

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

# ----------------------------------------------------------------------------
# Pins by register kind
# ----------------------------------------------------------------------------
# SRAMs and tile views are registers to the timer, so flops are told apart
# by their cell.
proc kind_of {pin} {
  set ref [get_property [$pin instance] ref_name]
  if {[string match RM_IHPSG13_* $ref]} {
    return sram
  }
  if {$ref eq $::tile_cell} {
    return view
  }
  return flop
}

set async_names {}
foreach pin [all_registers -async_pins] {
  dict set async_names [get_full_name $pin] 1
}

foreach kind {flop sram view} {
  foreach role {clock data async} {
    set pins($kind,$role) {}
  }
}
foreach pin [all_registers -clock_pins] {
  lappend pins([kind_of $pin],clock) $pin
}
foreach pin [all_registers -data_pins] {
  set role [expr {[dict exists $async_names [get_full_name $pin]] ? "async" : "data"}]
  lappend pins([kind_of $pin],$role) $pin
}

# Pins whose full name matches any of the patterns
proc matching {pin_list args} {
  set kept {}
  foreach pin $pin_list {
    set name [get_full_name $pin]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend kept $pin
        break
      }
    }
  }
  return $kept
}

proc of_master {pin_list pattern} {
  set kept {}
  foreach pin $pin_list {
    if {[string match $pattern [get_property [$pin instance] ref_name]]} {
      lappend kept $pin
    }
  }
  return $kept
}

# At the flat level the tiles' own flops and their top neighbours are apart
set inside [lmap tile $tiles {string cat $tile /*}]
foreach role {clock data} {
  set pins(top_sram,$role) [expr {$level eq "flat" ? {} : $pins(sram,$role)}]
  if {$level eq "flat"} {
    foreach pin $pins(sram,$role) {
      if {![llength [matching [list $pin] {*}$inside]]} {
        lappend pins(top_sram,$role) $pin
      }
    }
  }
  set top_flop($role)  $pins(flop,$role)
  set tile_flop($role) {}
  if {$level eq "flat"} {
    set top_flop($role) {}
    foreach pin $pins(flop,$role) {
      if {[llength [matching [list $pin] {*}$inside]]} {
        lappend tile_flop($role) $pin
      } else {
        lappend top_flop($role) $pin
      }
    }
  }
}

proc clocked_by {pin_list clock_name} {
  set kept {}
  foreach pin $pin_list {
    if {$clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend kept $pin
    }
  }
  return $kept
}

# Data pins of the flops whose clock pin the clock reaches
proc data_pins_on {clock_name} {
  set instances {}
  foreach pin [clocked_by $::pins(flop,clock) $clock_name] {
    dict set instances [get_full_name [$pin instance]] 1
  }
  set kept {}
  foreach pin $::pins(flop,data) {
    if {[dict exists $instances [get_full_name [$pin instance]]]} {
      lappend kept $pin
    }
  }
  return $kept
}

set clock_ports [get_ports {clk rp_clk} -quiet]
set reset_ports [get_ports {rst_n rp_rst_n} -quiet]
proc ports_except {port_list skipped} {
  set names [lmap port $skipped {get_full_name $port}]
  lmap port $port_list {expr {[get_full_name $port] in $names ? [continue] : $port}}
}
set data_inputs [ports_except [all_inputs] [concat $clock_ports $reset_ports [get_ports scan_*]]]
set data_outputs [ports_except [all_outputs] [get_ports scan_*]]

# Tile pins of the functional mode, as the top sees them
set tile_inputs [matching $pins(view,data) */qry_* */bld_* */res_credit */cfg_*]
set tile_outputs {}
foreach tile $tiles {
  lappend tile_outputs {*}[get_pins -quiet $tile/res_*] {*}[get_pins -quiet $tile/sts_*]
}
set tile_resets [matching $pins(view,data) */rst_n]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Each group is a name and the -from, -through and -to lists of its paths.
# A list that matches nothing stops the run, since the group would
# otherwise take every path.
set groups {}
proc group {name args} {
  foreach {option value} $args {
    if {![llength $value]} {
      stop "group $name: no pin for $option"
    }
  }
  lappend ::groups [list $name $args]
}

switch $level {
  tile {
    group sram_read       -from $pins(sram,clock) -to $pins(flop,data)
    group sram_setup      -to $pins(sram,data)
    group descent         -from [matching $pins(flop,clock) u_desc*] -to $pins(flop,data)
    group input_ports     -from $data_inputs
    group output_ports    -to $data_outputs
    group reset_port      -from $reset_ports -to $pins(flop,async)
    group recovery        -to $pins(flop,async)
    group registers       -from $pins(flop,clock) -to $pins(flop,data)
  }
  top {
    # The top registers its side of every tile port, so the query leaves
    # u_query through the qry_*_q registers and results enter u_merge from
    # the res_*_q registers.
    set frontier [of_master $pins(sram,clock) RM_IHPSG13_2P_512x32*]
    set box      [of_master $pins(sram,clock) RM_IHPSG13_1P_256x64*]
    group frontier_read   -from $frontier -to $pins(flop,data)
    group box_read        -from $box -to $pins(flop,data)
    group frontier_setup  -to [of_master $pins(sram,data) RM_IHPSG13_2P_512x32*]
    group box_setup       -to [of_master $pins(sram,data) RM_IHPSG13_1P_256x64*]
    group query_issue     -from [matching $pins(flop,clock) u_query*] -to [matching $pins(flop,data) qry_*]
    group query_broadcast -from [matching $pins(flop,clock) qry_*] -to $tile_inputs
    group merge_capture   -from $pins(view,clock) -to [matching $pins(flop,data) res_*]
    group merge_band      -from [matching $pins(flop,clock) res_*] -to [matching $pins(flop,data) u_merge*]
    group merge_inside    -from [matching $pins(flop,clock) u_merge*] -to [matching $pins(flop,data) u_merge*]
    group merge_count     -from [matching $pins(flop,clock) u_merge.count_q*] \
                          -to [matching $pins(flop,data) {u_merge.out_entry_q\[37\]*}]
    group tile_inputs     -to $tile_inputs
    group tile_outputs    -from $pins(view,clock) -through $tile_outputs
    group point_in        -from [get_ports pt_*]
    group point_out       -to [get_ports pt_*]
    group label_in        -from [get_ports lb_*]
    group label_out       -to [get_ports lb_*]
    group register_in     -from [ports_except [get_ports rp_*] [concat $clock_ports $reset_ports]]
    group register_out    -to [get_ports rp_*]
    group port_to_core    -from [clocked_by $pins(flop,clock) rp_clk] -to [data_pins_on clk]
    group core_to_port    -from [clocked_by $pins(flop,clock) clk] -to [data_pins_on rp_clk]
    group reset_ports     -from $reset_ports -to [concat $pins(flop,async) $tile_resets]
    group recovery        -to $pins(flop,async)
    group registers       -from $pins(flop,clock) -to $pins(flop,data)
  }
  flat {
    # Scan ports are left out, since the chains run through the tiles in
    # shift mode only.
    set top_starts [concat $data_inputs $top_flop(clock) $pins(top_sram,clock)]
    set top_ends   [concat $data_outputs $top_flop(data) $pins(top_sram,data)]
    group query_issue     -from [matching $top_flop(clock) u_query*] -to [matching $top_flop(data) qry_*]
    group query_broadcast -from [matching $top_flop(clock) qry_*] -to $tile_flop(data)
    group merge_capture   -from $tile_flop(clock) -to [matching $top_flop(data) res_*]
    group merge_band      -from [matching $top_flop(clock) res_*] -to [matching $top_flop(data) u_merge*]
    group merge_inside    -from [matching $top_flop(clock) u_merge*] -to [matching $top_flop(data) u_merge*]
    group merge_count     -from [matching $top_flop(clock) u_merge.count_q*] \
                          -to [matching $top_flop(data) {u_merge.out_entry_q\[37\]*}]
    group tile_inputs     -from $top_starts -to $tile_flop(data)
    group tile_outputs    -from $tile_flop(clock) -to $top_ends
    group inside_tiles    -from $tile_flop(clock) -to $tile_flop(data)
    group top_registers   -from $top_flop(clock) -to $top_flop(data)
    group recovery        -to $pins(flop,async)
  }
}

# ----------------------------------------------------------------------------
# JSON of path reports
# ----------------------------------------------------------------------------
# Each check of a JSON report as a dict of its fields, where each of the
# three paths is a list of point dicts.
proc json_checks {text} {
  set checks {}
  set check {}
  set array ""
  foreach line [split $text "\n"] {
    if {[regexp {^\{$} $line]} {
      if {[dict size $check]} {
        lappend checks $check
      }
      set check {}
    } elseif {[regexp {^  "(\w+)": \[$} $line -> array]} {
      dict set check $array {}
    } elseif {[regexp {^  \],?$} $line]} {
      set array ""
    } elseif {$array ne "" && [regexp {^    \{$} $line]} {
      dict lappend check $array {}
    } elseif {$array ne "" && [regexp {^      "(\w+)": "?(.*?)"?,?$} $line -> key value]} {
      set points [dict get $check $array]
      set point [lindex $points end]
      dict set point $key $value
      dict set check $array [lreplace $points end end $point]
    } elseif {[regexp {^  "(\w+)": "?(.*?)"?,?$} $line -> key value]} {
      dict set check $key $value
    }
  }
  if {[dict size $check]} {
    lappend checks $check
  }
  return $checks
}

# A report is written to a file and read back, so that an error in it
# stops the run.
proc json_report {args} {
  set path $::prefix.path.json
  report_checks {*}$args -format json > $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  json_checks $text
}

proc ns {seconds} {
  expr {$seconds * 1e9}
}

# Half the spread of early and late arrival at a clock pin: the 5% that the
# derate adds or takes from its clock path.
proc clock_derate_share {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0.0
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return 0.0
  }
  expr {($late - $early) / 2}
}

# ----------------------------------------------------------------------------
# Worst path of each group
# ----------------------------------------------------------------------------
# Each side of each group: the worst path by slack, with the arrival, the
# derate's share of its clock paths and the reconvergence credit. Full
# reports go beside the table.
set table [open $prefix.groups.tsv w]
puts $table [join {level corner period side group slack_ns startpoint endpoint arrival_ns
                   type launch_pin capture_pin clock_ocv_ns crpr_ns} "\t"]
set worst(max) 1e9
set worst(min) 1e9
set groups_report [open $prefix.groups.rpt w]
close $groups_report

foreach side {max min} {
  foreach entry $groups {
    lassign $entry name spec
    set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    foreach {option value} $spec {
      lappend options $option $value
    }
    set checks [json_report {*}$options]
    set best {}
    foreach check $checks {
      if {![dict exists $check slack]} {
        continue
      }
      if {$best eq "" || [dict get $check slack] < [dict get $best slack]} {
        set best $check
      }
    }
    if {$best eq ""} {
      puts $table [join [list $level $corner $period $side $name "none" "-" "-" "-" "no path" "-" "-" "-" "-"] "\t"]
      puts [format "  %-3s %-16s no path" $side $name]
      continue
    }

    set path_report $prefix.path.rpt
    report_checks {*}$options -format full_clock_expanded -fields {input_pins slew cap fanout} \
      -digits 3 > $path_report
    set channel [open $path_report]
    set text [read $channel]
    close $channel
    file delete $path_report

    # The launch pin is the last clock pin ahead of the data. The JSON
    # report leaves out the clock path of an input delay's reference pin,
    # so that pin is read from the text report, on the line above the
    # external delay.
    set launch "-"
    foreach array {source_clock_path source_path} {
      if {[dict exists $best $array]} {
        foreach point [dict get $best $array] {
          set pin [get_pins -quiet [dict get $point pin]]
          if {$pin ne "" && [sta::is_clock $pin]} {
            set launch [dict get $point pin]
          }
        }
      }
    }
    set chunk ""
    foreach candidate [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
      regexp {Endpoint: (\S+)} $candidate -> end_name
      if {[lindex [split $candidate] 0] in [list [dict get $best startpoint] [file dirname [dict get $best startpoint]]]
          && $end_name in [list [dict get $best endpoint] [file dirname [dict get $best endpoint]]]} {
        set chunk $candidate
        break
      }
    }
    if {$launch eq "-" && [regexp {[\^v] (\S+) \([^)]*\)\n[^\n]*input external delay} $chunk -> reference]} {
      set launch $reference
    }
    set capture [expr {[dict exists $best target_clock_path] ? [dict get [lindex [dict get $best target_clock_path] end] pin] : "-"}]
    # A bound set with -ignore_clock_latency times no clock path at all
    if {![string match "* edge)*" $chunk]} {
      set launch "-"
      set capture "-"
    }
    set ocv [expr {[clock_derate_share $launch] + [clock_derate_share $capture]}]
    set crpr [expr {[dict exists $best crpr] ? [ns [dict get $best crpr]] : 0.0}]
    set slack [ns [dict get $best slack]]
    set arrival [ns [dict get $best data_arrival_time]]
    set type [dict get $best type]
    if {$type eq "check"} {
      set type [dict get $best path_group]
    }
    puts $table [join [list $level $corner $period $side $name [format %.3f $slack] \
                         [dict get $best startpoint] [dict get $best endpoint] [format %.3f $arrival] \
                         $type $launch $capture [format %.3f $ocv] [format %.3f $crpr]] "\t"]
    puts [format "  %-3s %-16s %+8.3f  %s -> %s" $side $name $slack [dict get $best startpoint] [dict get $best endpoint]]
    if {$slack < $worst($side)} {
      set worst($side) $slack
    }

    set groups_report [open $prefix.groups.rpt a]
    puts $groups_report "==== $name, [expr {$side eq "max" ? "late" : "early"}] paths"
    puts -nonewline $groups_report $text
    close $groups_report
  }
}

# ----------------------------------------------------------------------------
# Register groups near the worst
# ----------------------------------------------------------------------------
# Every register-to-register endpoint within GROUPS_NEAR_MARGIN (0.5 ns
# unless set) of the level's worst late slack, counted by the units that
# hold its start and end register.
proc unit_of {pin} {
  set name [get_full_name [$pin instance]]
  regsub {\$.*$} $name "" name
  set depth 0
  set cut -1
  for {set at 0} {$at < [string length $name]} {incr at} {
    set char [string index $name $at]
    if {$char eq "\["} {
      incr depth
    } elseif {$char eq "\]"} {
      incr depth -1
    } elseif {$char eq "." && $depth == 0} {
      set cut $at
    }
  }
  set slash [string last / $name]
  if {$cut < 0 || $cut < $slash} {
    return [expr {$slash < 0 ? "(level)" : "[string range $name 0 [expr {$slash - 1}]]/(level)"}]
  }
  string range $name 0 [expr {$cut - 1}]
}

set margin [expr {[info exists ::env(GROUPS_NEAR_MARGIN)] ? $::env(GROUPS_NEAR_MARGIN) : 0.5}]
set limit [expr {$worst(max) + $margin}]
set near [find_timing_paths -path_delay max -from $pins(flop,clock) -to $pins(flop,data) \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set units {}
foreach end $near {
  set key "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
  set slack [get_property $end slack]
  if {![dict exists $units $key]} {
    dict set units $key [list $slack 0 [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]] [ns [$end data_arrival_time]]]
  }
  dict set units $key [lreplace [dict get $units $key] 1 1 [expr {[lindex [dict get $units $key] 1] + 1}]]
}
set near_report [open $prefix.near.rpt w]
puts $near_report [format "register endpoints within %.1f ns of the worst late slack %+.3f ns: %d" \
                     $margin $worst(max) [llength $near]]
puts $near_report [format "%-44s %9s %9s %9s  %s" "units" "slack" "arrival" "endpoints" "worst path"]
dict for {key value} $units {
  lassign $value slack count start end arrival
  puts $near_report [format "%-44s %+9.3f %9.3f %9d  %s -> %s" $key $slack $arrival $count $start $end]
}
close $near_report

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Insertion at the sinks of each kind, late and early, and the tree's cells
# from the worst late path to every sink. A run counts buffers and inverters
# of drive 1 or 2 in series, with no stronger cell between them.
set insertion [open $prefix.clock.rpt w]
set extremes {}
puts $insertion [format "%-24s %6s %18s %18s %9s" "sinks" "count" "late min / max" "early min / max" "late skew"]
set kinds {}
foreach clock_name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set tile_srams [lmap pin $pins(sram,clock) {expr {$pin in $pins(top_sram,clock) ? [continue] : $pin}}]
  lappend kinds "flops, $clock_name" [clocked_by $top_flop(clock) $clock_name] \
                "tile flops, $clock_name" [clocked_by $tile_flop(clock) $clock_name] \
                "SRAMs, $clock_name" [clocked_by $pins(top_sram,clock) $clock_name] \
                "tile SRAMs, $clock_name" [clocked_by $tile_srams $clock_name] \
                "tile views, $clock_name" [clocked_by $pins(view,clock) $clock_name]
}
foreach {title sinks} $kinds {
  if {![llength $sinks]} {
    continue
  }
  set late {}
  set early {}
  foreach pin $sinks {
    lappend late  [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late  [lsort -real -index 0 $late]
  set early [lsort -real $early]
  puts $insertion [format "%-24s %6d %8.3f / %7.3f %8.3f / %7.3f %9.3f" $title [llength $sinks] \
                     [lindex $late 0 0] [lindex $late end 0] [lindex $early 0] [lindex $early end] \
                     [expr {[lindex $late end 0] - [lindex $late 0 0]}]]
  lappend extremes "  $title, earliest [lindex $late 0 1], latest [lindex $late end 1]"
}
puts $insertion [join $extremes "\n"]

proc drive_of {master} {
  expr {[regexp {_(\d+)$} $master -> drive] ? $drive : 0}
}

set buffer_masters {}
proc is_buffer {master} {
  if {![dict exists $::buffer_masters $master]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set ::buffer_masters $master [expr {$lib_cell ne ""
      && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}]
  }
  dict get $::buffer_masters $master
}

set tree_cells {}
set runs {}
set longest 0
set deepest 0
foreach sink [concat $pins(flop,clock) $pins(sram,clock) $pins(view,clock)] {
  set path [sta::vertex_worst_arrival_path [lindex [$sink vertices] 0] max]
  if {$path eq "NULL" || $path eq ""} {
    continue
  }
  set run {}
  set depth 0
  foreach pin [lreverse [$path pins]] {
    if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} {
      continue
    }
    set instance [$pin instance]
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    dict set tree_cells $name $master
    incr depth
    if {[is_buffer $master] && [drive_of $master] <= 2} {
      lappend run "$name ($master)"
      dict incr runs $run
      if {[llength $run] > $longest} {
        set longest [llength $run]
      }
    } else {
      set run {}
    }
  }
  if {$depth > $deepest} {
    set deepest $depth
  }
}
set masters {}
dict for {name master} $tree_cells {
  dict incr masters $master
}
puts $insertion ""
puts $insertion "cells of the tree: [dict size $tree_cells], at most $deepest from the clock port to a sink"
foreach master [lsort [dict keys $masters]] {
  puts $insertion [format "  %-24s %6d" $master [dict get $masters $master]]
}
set weak_cells [dict filter $tree_cells script {name master} {expr {[is_buffer $master] && [drive_of $master] <= 2}}]
puts $insertion "buffers of drive 1 and 2 in the tree: [dict size $weak_cells]"
foreach name [lrange [lsort [dict keys $weak_cells]] 0 19] {
  puts $insertion "  $name ([dict get $weak_cells $name])"
}
# A run counts once for each sink behind it
puts $insertion "longest run of drive-1 and drive-2 buffers in series: $longest"
dict for {run sinks} $runs {
  if {[llength $run] == $longest} {
    puts $insertion "  [join $run { -> }], ahead of $sinks sinks"
  }
}
close $insertion
report_clock_skew -setup -digits 3 > $prefix.skew.rpt
report_clock_skew -hold -digits 3 >> $prefix.skew.rpt
report_clock_min_period -include_port_paths >> $prefix.skew.rpt
report_check_types -min_period -min_pulse_width -digits 3 >> $prefix.skew.rpt

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The worst late slew at any leaf pin, and the net and driver it sits on
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $pin
  }
}
set slews [open $prefix.slew.rpt w]
if {$worst_pin ne ""} {
  set net [get_nets -of_objects $worst_pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  puts $slews [format "worst slew %.3f ns at %s, net %s, driven by %s (%s)" $worst_slew \
                 [get_full_name $worst_pin] [get_full_name $net] \
                 [expr {$driver eq "" ? "a port" : [get_full_name $driver]}] \
                 [expr {$driver eq "" ? "-" : [get_property [$driver instance] ref_name]}]]
  close $slews
  report_net -digits 3 [get_full_name $net] >> $prefix.slew.rpt
} else {
  puts $slews "no slew found"
  close $slews
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $prefix.slew.rpt

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------
# From the Q pin of each synchronizer's output flop through every
# combinational cell to the registers it reaches. Levels count the cells in
# series, so the farthest flop is the one behind the most levels.
set syncs {}
if {[info exists ::env(GROUPS_RESET_SYNCS)]} {
  foreach pattern $::env(GROUPS_RESET_SYNCS) {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      stop "no reset synchronizer matches $pattern"
    }
    lappend syncs {*}$found
  }
}

set registers {}
foreach instance [all_registers -cells] {
  dict set registers [get_full_name $instance] 1
}

set resets [open $prefix.reset.rpt w]
foreach sync $syncs {
  set sync_name [get_full_name $sync]
  set frontier [list [list [get_pins $sync_name/Q] 0 0]]
  set cells {}
  set ends {}
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item driver levels buffer_levels
      set net [get_nets -of_objects $driver]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set instance [$load instance]
        set name [get_full_name $instance]
        set master [get_property $instance ref_name]
        if {[dict exists $registers $name]} {
          lappend ends [list [get_full_name $load] $levels [get_property $load lib_pin_name] $buffer_levels]
        } elseif {![dict exists $cells $name]} {
          dict set cells $name [list $master [expr {$levels + 1}]]
          set buffered [expr {$buffer_levels + [is_buffer $master]}]
          foreach output [get_pins -of_objects $instance -filter "direction == output"] {
            lappend next [list $output [expr {$levels + 1}] $buffered]
          }
        }
      }
    }
    set frontier $next
  }

  set masters {}
  set buffers 0
  dict for {name value} $cells {
    lassign $value master levels
    dict incr masters $master
    if {[is_buffer $master]} {
      incr buffers
    }
  }
  set async_ends [lmap end $ends {expr {[lindex $end 2] in {RESET_B SET_B rst_n} ? $end : [continue]}}]
  set farthest [lindex [lsort -integer -index 1 -decreasing $async_ends] 0]
  set latest ""
  set latest_arrival -1
  foreach end $async_ends {
    set arrival [get_property [get_pins [lindex $end 0]] arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest $end
    }
  }
  puts $resets "reset tree of $sync_name"
  puts $resets "  cells [dict size $cells], of them buffers and inverters $buffers"
  foreach master [lsort [dict keys $masters]] {
    puts $resets [format "    %-24s %6d" $master [dict get $masters $master]]
  }
  puts $resets "  register pins reached [llength $ends], reset pins [llength $async_ends]"
  puts $resets "  most levels [lindex $farthest 1], [lindex $farthest 3] of them buffers, at [lindex $farthest 0]"
  puts $resets [format "  latest arrival %.3f ns, at %s behind %s levels, %s of them buffers" $latest_arrival \
                  [lindex $latest 0] [lindex $latest 1] [lindex $latest 3]]
  foreach side {max min} check {recovery removal} {
    set ends_found [find_timing_paths -path_delay $side -from [get_pins $sync_name/CLK] \
                      -to $pins(flop,async) -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends_found]} {
      set end [lindex $ends_found 0]
      puts $resets [format "  %-8s %+8.3f ns  %s" $check [get_property $end slack] \
                      [get_full_name [get_property $end endpoint]]]
      puts $table [join [list $level $corner $period $side "reset_tree_[lindex [split $sync_name .] 0]" \
                           [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]] - $check - - - -] "\t"]
    } else {
      puts $resets "  $check no path"
    }
  }
  puts $resets ""
}
close $resets

# ----------------------------------------------------------------------------
# Worst path and named stages
# ----------------------------------------------------------------------------
# The level's worst late path in full, its stages as a table, and the worst
# late path through each output of the instances in GROUPS_WATCH.
proc stage_table {check channel} {
  puts $channel [format "%-48s %-18s %9s %9s %9s %9s" "pin" "cell" "load fF" "slew ns" "delay ns" "time ns"]
  set previous 0.0
  if {[dict exists $check source_clock_path]} {
    set clock_end [lindex [dict get $check source_clock_path] end]
    set previous [ns [dict get $clock_end arrival]]
    puts $channel [format "%-48s %-18s %9s %9.3f %9s %9.3f" [dict get $clock_end pin] [dict get $clock_end cell] \
                     "" [ns [dict get $clock_end slew]] "" $previous]
  }
  foreach point [dict get $check source_path] {
    set arrival [ns [dict get $point arrival]]
    set load [expr {[dict exists $point capacitance] ? [format %.1f [expr {[dict get $point capacitance] * 1e15}]] : ""}]
    puts $channel [format "%-48s %-18s %9s %9.3f %9.3f %9.3f" [dict get $point pin] [dict get $point cell] \
                     $load [ns [dict get $point slew]] [expr {$arrival - $previous}] $arrival]
    set previous $arrival
  }
}

report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pins slew cap fanout net} -digits 3 > $prefix.worst.rpt
set checks [json_report -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
set checks [lsort -real -index 1 [lmap check $checks {list $check [dict get $check slack]}]]
set stages [open $prefix.stages.rpt w]
if {[llength $checks]} {
  set check [lindex $checks 0 0]
  puts $stages [format "worst late path %s -> %s, slack %+.3f ns, arrival %.3f ns" \
                  [dict get $check startpoint] [dict get $check endpoint] \
                  [ns [dict get $check slack]] [ns [dict get $check data_arrival_time]]]
  stage_table $check $stages
}

set watched [expr {[info exists ::env(GROUPS_WATCH)] ? $::env(GROUPS_WATCH) : {}}]
foreach name $watched {
  set instance [get_cells -quiet $name]
  if {$instance eq ""} {
    puts $stages "\nwatched $name: no such instance"
    continue
  }
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    foreach check [json_report -path_delay max -through $output] {
      foreach point [dict get $check source_path] {
        if {[dict get $point pin] eq [get_full_name $output]} {
          puts $stages [format "\nwatched %s (%s): load %.1f fF, slew %.3f ns, worst late slack through it %+.3f ns" \
                          [get_full_name $output] [get_property $instance ref_name] \
                          [expr {[dict get $point capacitance] * 1e15}] [ns [dict get $point slew]] \
                          [ns [dict get $check slack]]]
        }
      }
    }
    close $stages
    report_net -digits 3 [get_full_name [get_nets -of_objects $output]] >> $prefix.stages.rpt
    set stages [open $prefix.stages.rpt a]
  }
}
close $stages
close $table

} error]} {
  stop "error: $error"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts [format "RESULT %s %s %s %.3f %.3f %d" $level $corner $period $worst(max) $worst(min) [llength $unannotated]]
