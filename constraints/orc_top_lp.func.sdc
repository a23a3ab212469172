# ============================================================================
# orc_top_lp.func.sdc : clusterer top level, functional mode, low-power derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 8.70
set port_period 40.0

create_clock -name clk    -period $core_period [get_ports clk]
create_clock -name rp_clk -period $port_period [get_ports rp_clk]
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
# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival rp_clk]

# ----------------------------------------------------------------------------
# Point stream
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 5.65 [get_ports {pt_valid pt_data[*] pt_last}]
set_input_delay  {*}$core_outside -min 0.0  [get_ports {pt_valid pt_data[*] pt_last}]
set_output_delay {*}$core_outside -max 5.65 [get_ports pt_ready]
set_output_delay {*}$core_outside -min 0.0  [get_ports pt_ready]

# ----------------------------------------------------------------------------
# Label stream
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 3.9 [get_ports lb_ready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports lb_ready]
set_output_delay {*}$core_outside -max 3.9 [get_ports {lb_valid lb_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {lb_valid lb_data[*]}]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------
set_input_delay  {*}$port_outside -max 16.0 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay  {*}$port_outside -min 0.0  [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_output_delay {*}$port_outside -max 16.0 [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$port_outside -min 0.0  [get_ports {rp_ack rp_rdata[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 18 run on clk and chain 19 on rp_clk. Their ports get 40% of
# their clock outside.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0.0                           [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0                           [get_ports $core_scan_out]
set_input_delay  {*}$port_outside -max [expr {0.40 * $port_period}] [get_ports {scan_in[19]}]
set_input_delay  {*}$port_outside -min 0.0                           [get_ports {scan_in[19]}]
set_output_delay {*}$port_outside -max [expr {0.40 * $port_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$port_outside -min 0.0                           [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously and are released through synchronizers
# on their own clocks, so only their wires are bounded, at a period of the
# faster clock, and removal is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rp_rst_n}]
set_false_path -hold -from [get_ports {rst_n rp_rst_n}]

# ----------------------------------------------------------------------------
# Register-port crossing
# ----------------------------------------------------------------------------
# The request and acknowledge cross through two-flop synchronizers, and the
# held address, data and write flag, and the read data, are stable for at
# least one cycle of the receiving clock before the synchronized handshake
# reads them. Every path between the clocks is therefore bounded by one core
# period, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

# rp_rdata comes straight from the core's read data register. The requester
# reads it with rp_ack, which rises at least two rp_clk cycles after the
# register loads, so the path gets a full rp_clk period, of which 16 ns are
# outside.
set_max_delay $port_period -ignore_clock_latency -from [get_clocks clk] -to [get_ports {rp_rdata[*]}]
