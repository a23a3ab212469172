// ============================================================================
// orc_tile_trace_bind.sv : port trace bound into orc_tile
// ============================================================================

bind orc_tile orc_tile_port_trace u_port_trace (.*);
