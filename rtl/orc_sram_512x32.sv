// ============================================================================
// orc_sram_512x32.sv : single-port SRAM of 512 words of 32 bits
// ============================================================================
// The kit's macro RM_IHPSG13_1P_512x32_c2_bm_bist. A read with ren high
// gives its word on dout after the next rising edge of clk; the caller
// registers dout at that edge. A write with wen high writes the bits of din
// whose bit of bm is 1. BIST ports are tied inactive and A_DLY to 1.

module orc_sram_512x32 (
  input  logic          clk,
  input  logic          men,
  input  logic          wen,
  input  logic          ren,
  input  logic [8:0]    addr,
  input  logic [31:0]   din,
  input  logic [31:0]   bm,
  output logic [31:0]   dout
);

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
