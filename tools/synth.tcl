# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================
# Run as: gatesyn tools/synth.tcl, with the make include's variables in env.

set top       $::env(DESIGN)
set out_dir   $::env(SYNTH_DIR)
set threads   $::env(THREADS)

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first, since the first Liberty sets the units. The technology
# LEF gives wires of the process in place of the library's wire-load model.
source $::env(KIT_SETTINGS)

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Scan flops come in at the layout's scan swap, never from mapping, so that
# their scan pins serve the chains alone.
set_dont_use [concat $dont_use_cells {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*}]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers stay as the RTL names them and never store their complement, so
# that the structural and equivalence checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A hardened block below this level stays an instance of its own ports.
set boxes {}
foreach box [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}] {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/synth_stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                    > $out_dir/synth.results.rpt
report_cell_usage -flat           > $out_dir/synth.cells.rpt
report_checks -path_count 20      > $out_dir/synth.paths.rpt
write_netlist -flat $out_dir/synth.v
