// ============================================================================
// orc_top_trace_bind.sv : port trace bound into orc_top
// ============================================================================

bind orc_top orc_top_port_trace u_port_trace (.*);
