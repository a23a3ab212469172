# ============================================================================
# orc_tile_lp.shift.sdc : search tile, scan shift mode, low-power derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
set period 40.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds both test controls high, so every flop takes its scan input and
# every flop's reset comes straight from rst_n.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The tester drives and samples every port on the shift clock with 40% of
# the period outside, rst_n included, since scan_mode takes it past the
# synchronizer.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.40 * $period}]

set inputs [get_ports {rst_n bld_* qry_* res_credit cfg_* scan_in[*]}]
set outputs [all_outputs]

set_input_delay  {*}$outside -max $port_budget $inputs
set_input_delay  {*}$outside -min 0.0          $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0.0          $outputs
