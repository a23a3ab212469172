// ============================================================================
// orc_sync.sv : two-flop synchronizer
// ============================================================================
// d is asynchronous to clk; q is d after two flops on clk. rst_n is an
// asynchronous reset, active low, that sets both flops to RESET_VALUE.

module orc_sync #(
  parameter int   WIDTH       = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= {WIDTH{RESET_VALUE}};
      sync_q <= {WIDTH{RESET_VALUE}};
    end else begin
      meta_q <= d;
      sync_q <= meta_q;
    end
  end

  assign q = sync_q;

endmodule
