# ============================================================================
# timing.tcl : worst slack by check kind, one mode and corner
# ============================================================================

source [file dirname [info script]]/load.tcl

read_constraints $::env(HANDOFF_SDC)

# ----------------------------------------------------------------------------
# Worst slack by kind
# ----------------------------------------------------------------------------
# Kinds as sign-off names its items: setup, output_setup and recovery on the
# late side, hold, output_hold and removal on the early side.
set side $::env(HANDOFF_SIDE)
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -sort_by_slack]
if {![llength $ends]} {
  error "no timed endpoint"
}

set worst [dict create]
foreach end $ends {
  set kind [string map {" " _} [$end check_role]]
  set slack [expr {[$end slack] * 1e9}]
  if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slack [get_full_name [$end pin]]]
  }
}

set table [open $::env(HANDOFF_RESULT) w]
dict for {kind entry} $worst {
  lassign $entry slack pin
  puts $table [format "%s\t%s\t%s\t%.6f\t%s" $::env(HANDOFF_MODE) $corners $kind $slack $pin]
}
close $table

report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 4 > $::env(HANDOFF_REPORT)
