// ============================================================================
// orc_sram_2p512x32.sv : two-port SRAM of 512 words of 32 bits
// ============================================================================
// Port A writes and port B reads. A read gives its word on b_dout after the
// next rising edge of clk, and the caller registers it at that edge. The
// macro has no collision handling, so a word must not be read in the cycle
// it is written.

module orc_sram_2p512x32 (
  input  logic        clk,

  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,

  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout
);

  // Port A reads nothing, so its output is left open
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_wen),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_ren),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
