// ============================================================================
// orc_xcheck_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module orc_xcheck_tb;

  localparam real CLK_PERIOD   = 8.7;
  localparam real RP_PERIOD    = 40.0;
  localparam int  IDLE_CYCLES  = 400;
  localparam int  FRAME_POINTS = 48;
  localparam int  TAIL_CYCLES  = 200;
  localparam int  LIMIT_CYCLES = 200000;

  // ----------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------
  logic        clk      = 1'b0;
  logic        rp_clk   = 1'b0;
  logic        rst_n    = 1'b1;
  logic        rp_rst_n = 1'b1;
  logic        pt_valid = 1'b0;
  logic        pt_ready;
  logic [47:0] pt_data  = '0;
  logic        pt_last  = 1'b0;
  logic        lb_valid;
  logic        lb_ready = 1'b0;
  logic [63:0] lb_data;
  logic        rp_req   = 1'b0;
  logic        rp_ack;
  logic [15:0] rp_rdata;
  logic [19:0] scan_out;

  orc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pt_valid  (pt_valid),
    .pt_ready  (pt_ready),
    .pt_data   (pt_data),
    .pt_last   (pt_last),
    .lb_valid  (lb_valid),
    .lb_ready  (lb_ready),
    .lb_data   (lb_data),
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n),
    .rp_req    (rp_req),
    .rp_ack    (rp_ack),
    .rp_write  (1'b0),
    .rp_addr   (6'h00),
    .rp_wdata  (16'h0000),
    .rp_rdata  (rp_rdata),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (20'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #13.1;
    forever #(RP_PERIOD / 2.0) rp_clk = ~rp_clk;
  end

  // ----------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------
  bit     checking = 1'b0;
  longint cycles   = 0;
  int     unknowns = 0;
  int     records  = 0;
  bit     end_seen = 1'b0;

  function automatic void unknown(string name, logic [63:0] value);
    unknowns++;
    if (unknowns <= 20)
      $display("unknown %s = %0h at %0.1f ns, cycle %0d", name, value, $realtime, cycles);
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      cycles++;
      if ($isunknown(pt_ready))
        unknown("pt_ready", 64'(pt_ready));
      if ($isunknown(lb_valid))
        unknown("lb_valid", 64'(lb_valid));
      if (lb_valid === 1'b1 && $isunknown(lb_data))
        unknown("lb_data", lb_data);
      if (lb_valid === 1'b1 && lb_ready) begin
        records++;
        if (lb_data[63:62] === 2'd3)
          end_seen = 1'b1;
      end
    end
  end

  always @(posedge rp_clk) begin
    if (checking) begin
      if ($isunknown(rp_ack))
        unknown("rp_ack", 64'(rp_ack));
      if (rp_ack === 1'b1 && $isunknown(rp_rdata))
        unknown("rp_rdata", 64'(rp_rdata));
    end
  end

  // Label stream taken three cycles in four
  always @(posedge clk)
    lb_ready <= (cycles % 4) != 3;

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------
  // Three groups of points, a few units apart inside each group
  function automatic logic [47:0] point(int index);
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [15:0] z;
    int group;
    group = index % 3;
    x = 16'(-9000 + 8000 * group + (index * 7) % 40);
    y = 16'(1200 - 1500 * group + (index * 13) % 30);
    z = 16'(300 * group - (index * 5) % 20);
    return {z, y, x};
  endfunction

  task automatic read_id();
    rp_req <= 1'b1;
    do @(posedge rp_clk); while (rp_ack !== 1'b1);
    if (rp_rdata !== 16'h4F52)
      $display("ID reads %h", rp_rdata);
    rp_req <= 1'b0;
    do @(posedge rp_clk); while (rp_ack !== 1'b0);
  endtask

  task automatic send_frame();
    for (int i = 0; i < FRAME_POINTS; i++) begin
      pt_valid <= 1'b1;
      pt_data  <= point(i);
      pt_last  <= (i == FRAME_POINTS - 1);
      do @(posedge clk); while (pt_ready !== 1'b1);
    end
    pt_valid <= 1'b0;
    pt_last  <= 1'b0;
  endtask

  initial begin
    real reset_ns;

    reset_ns = 160.0;
    void'($value$plusargs("reset_ns=%f", reset_ns));

    fork
      begin
        #(LIMIT_CYCLES * CLK_PERIOD);
        $display("XCHECK FAIL: watchdog after %0d cycles, %0d unknown outputs", cycles, unknowns);
        $error("watchdog");
        $finish;
      end
    join_none

    // both resets, checked from their first edge
    #0.5;
    if (reset_ns > 0.0) begin
      rst_n    = 1'b0;
      rp_rst_n = 1'b0;
    end
    checking = 1'b1;
    #(reset_ns);
    rst_n    = 1'b1;
    rp_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    read_id();
    send_frame();
    while (!end_seen) @(posedge clk);
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("xcheck: %0d cycles, %0d records, %0d unknown outputs", cycles, records, unknowns);
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
