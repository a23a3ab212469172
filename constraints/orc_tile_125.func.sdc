# ============================================================================
# orc_tile_125.func.sdc : search tile, functional mode, 125 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
set period 8.00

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
# Electrical limits
# ----------------------------------------------------------------------------
# The slow library's tables reach 2.507 ns with the point before at 1.263 ns,
# so data nets stop at 1.20 ns, inside the tables. Clock nets stop at 0.40 ns,
# which keeps every clock pin inside the SRAM tables (0.595 ns) and the
# skew of a leaf cluster small. The fanout limit is the library's own.
set_max_transition 1.20 [current_design]
set_max_transition 0.40 -clock_path [all_clocks]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Tile ports
# ----------------------------------------------------------------------------
# The top registers its side of every tile port, so the path between the two
# registers is top wire. The tile keeps 20% of the period (1.60 ns) for its
# own register, port buffer, hold cells, wire to the pin group and
# uncertainty, and the top's wire gets the other 80% (6.40 ns) less its own
# register and setup.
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
