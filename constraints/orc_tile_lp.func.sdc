# ============================================================================
# orc_tile_lp.func.sdc : search tile, functional mode, low-power derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set period 8.70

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
# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Tile ports
# ----------------------------------------------------------------------------
# The top registers its side of every tile port, so the path between the two
# registers is top wire. The tile keeps 20% of the period for its own stage
# (register, port buffer, wire to the pin group and uncertainty, about
# 1.3 ns at the slow corner), and the top's wire gets the other 80%, 6.96 ns
# less its own register and setup.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tile_budget [expr {0.80 * $period}]

set inputs [get_ports {bld_* qry_* res_credit cfg_* scan_in[*]}]
set outputs [get_ports {res_valid res_kind[*] res_point[*] res_slot[*] sts_* scan_out[*]}]

set_input_delay  {*}$outside -max $tile_budget $inputs
set_input_delay  {*}$outside -min 0.0          $inputs
set_output_delay {*}$outside -max $tile_budget $outputs
set_output_delay {*}$outside -min 0.0          $outputs

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# rst_n asserts asynchronously and is released through the tile's own
# synchronizer, so only its wire to the two synchronizer flops is bounded, at
# one period, and removal is not checked.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
