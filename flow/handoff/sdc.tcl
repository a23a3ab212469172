# ============================================================================
# sdc.tcl : project constraints resolved on the routed layout
# ============================================================================

source [file dirname [info script]]/load.tcl

read_sdc $::env(HANDOFF_PROJECT_SDC)
write_sdc -digits 6 $::env(HANDOFF_RAW_SDC)

# ----------------------------------------------------------------------------
# Arrival at each reference pin
# ----------------------------------------------------------------------------
# Early and late rising arrival of the clock at every pin that the port
# delays count from, and the mean over the clock's registers.
set raw [open $::env(HANDOFF_RAW_SDC)]
set text [read $raw]
close $raw

set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
set references [dict create]
foreach {match clock pin} [regexp -all -inline -- $pattern $text] {
  dict set references [list $clock $pin] 1
}

set table [open $::env(HANDOFF_ARRIVALS) w]
puts $table "clock\tpin\tcorner\tearly_ns\tlate_ns\tmean_ns"
foreach reference [dict keys $references] {
  lassign $reference clock name
  foreach corner $corners {
    with_output_to_variable report {report_arrival -scene $corner -digits 6 [get_pins $name]}
    set rise [string map {( \\( ) \\) ^ \\^} "($clock ^) r "]
    if {![regexp "${rise}(\[0-9.-\]+):(\[0-9.-\]+)" $report -> early late]} {
      error "no rising arrival of $clock at $name at the $corner corner"
    }
    puts $table [format "%s\t%s\t%s\t%.6f\t%.6f\t%.6f" $clock $name $corner $early $late \
                   [mean_clock_arrival $clock $corner]]
  }
}
close $table
