// ============================================================================
// orc_clock_gate.sv : clock gate wrapper on the kit's gating cell
// ============================================================================
// gclk follows clk while en (sampled while clk is low) or scan_en is high.
// The cell latches its enable while clk is low, so en may change anywhere in
// the cycle before the edge that it gates.

module orc_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (en),
    .CLK  (clk),
    .SCE  (scan_en)
  );

endmodule
