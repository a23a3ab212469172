// ============================================================================
// orc_scan_tb.sv : scan shift through every chain
// ============================================================================

`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT orc_top
`endif

module orc_scan_tb;

  parameter int CHAINS = 20;
  parameter int LIMIT  = 20000;

  localparam real PERIOD = 40.0;
  localparam int  EXTRA  = 64;

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every clock of the netlist runs from the shift clock. Functional inputs
  // are left open, since scan_en selects the scan data at every flop.
  `SCAN_DUT dut (
    .clk       (clk),
    .rst_n     (1'b1),
`ifdef SCAN_RP_CLK
    .rp_clk    (clk),
    .rp_rst_n  (1'b1),
`endif
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // One shift cycle. The input changes after the falling edge and the output
  // is read just after it, so a chain without a flop shows length 0.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    scan_in = bits;
    #1;
    seen = scan_out;
  endtask

  int unsigned random_state = 32'h1f2e_3d4c;

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int i = 0; i < CHAINS; i++) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      bits[i] = random_state[7];
    end
    return bits;
  endfunction

  int                length [CHAINS];
  int                wrong  [CHAINS];
  int                longest;
  int                flops;
  int                failures;
  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] sent [$];

  initial begin
    // flush with zeros, then one 1 into every chain
    for (int step = 0; step < LIMIT; step++)
      shift('0, seen);
    shift('1, seen);
    for (int c = 0; c < CHAINS; c++)
      length[c] = (seen[c] === 1'b0) ? -1 : 0;
    for (int step = 1; step <= LIMIT; step++) begin
      shift('0, seen);
      for (int c = 0; c < CHAINS; c++)
        if (length[c] < 0 && seen[c] === 1'b1)
          length[c] = step;
    end

    // random pattern longer than the longest chain, then zeros
    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      longest = (length[c] > longest) ? length[c] : longest;
    for (int step = 0; step < 2 * longest + EXTRA; step++) begin
      sent.push_back((step < longest + EXTRA) ? random_bits() : '0);
      shift(sent[step], seen);
      for (int c = 0; c < CHAINS; c++)
        if (length[c] > 0 && step >= length[c] && seen[c] !== sent[step - length[c]][c])
          wrong[c]++;
    end

    // result per chain
    failures = 0;
    flops    = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] <= 0) begin
        failures++;
        $display("chain %2d  %s", c, (length[c] == 0) ? "scan_out not 0 after the zero flush (stuck, inverted or no flop)" :
                 $sformatf("no 1 out within %0d shifts", LIMIT));
      end else begin
        failures += (wrong[c] != 0);
        flops    += length[c];
        $display("chain %2d  length %5d  %0d of %0d bits wrong", c, length[c], wrong[c],
                 2 * longest + EXTRA - length[c]);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d flops", CHAINS, flops);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
