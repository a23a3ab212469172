// ============================================================================
// orc_reset_sync.sv : reset synchronizer
// ============================================================================
// rst_n (active low) asserts rst_sync_n at once and is released through two
// flops on clk. With scan_mode high the reset comes straight from rst_n.

module orc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst_sync_n = scan_mode ? rst_n : sync_q;

endmodule
