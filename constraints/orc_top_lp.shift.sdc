# ============================================================================
# orc_top_lp.shift.sdc : clusterer top level, scan shift mode, low-power derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------------
set period 40.0

create_clock -name clk    -period $period [get_ports clk]
create_clock -name rp_clk -period $period [get_ports rp_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk rp_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk rp_clk}]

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
# both resets come straight from their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival rp_clk]
set budget [expr {0.40 * $period}]

# ----------------------------------------------------------------------------
# Ports on the core clock
# ----------------------------------------------------------------------------
# The tester drives and samples every port with 40% of the shift period
# outside, the resets included, since scan_mode takes them past their
# synchronizers. Chains 0 to 18 run on clk.
set core_inputs  [get_ports {rst_n pt_valid pt_data[*] pt_last lb_ready}]
set core_outputs [get_ports {pt_ready lb_valid lb_data[*]}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside -max $budget $core_inputs
set_input_delay  {*}$core_outside -min 0.0     $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0     $core_outputs

# ----------------------------------------------------------------------------
# Ports on the register-port clock
# ----------------------------------------------------------------------------
# Chain 19 runs on rp_clk.
set port_inputs  [get_ports {rp_rst_n rp_req rp_write rp_addr[*] rp_wdata[*] scan_in[19]}]
set port_outputs [get_ports {rp_ack rp_rdata[*] scan_out[19]}]

set_input_delay  {*}$port_outside -max $budget $port_inputs
set_input_delay  {*}$port_outside -min 0.0     $port_inputs
set_output_delay {*}$port_outside -max $budget $port_outputs
set_output_delay {*}$port_outside -min 0.0     $port_outputs

# ----------------------------------------------------------------------------
# Register-port crossing
# ----------------------------------------------------------------------------
# No chain mixes the two clocks, so the only paths between them are the
# functional crossing, whose synchronizers and held registers give it one
# cycle of the receiving clock. It is bounded at that, with no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]
