// ============================================================================
// orc_cell_models.v : clock gate cells for Liberty-derived netlists
// ============================================================================

`timescale 1ns/1ps

// Enable latched while CLK is low, or forced open by SCE
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule
