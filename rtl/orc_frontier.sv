// ============================================================================
// orc_frontier.sv : frontier queue of points awaiting expansion
// ============================================================================

module orc_frontier
  import orc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [59:0] push_entry,

  output logic        head_valid,
  output logic [59:0] head_entry,
  input  logic        head_pop,

  output logic        empty,
  output logic        drop_flag,
  input  logic        drop_clear
);

  localparam int DEPTH_W = $clog2(FRONTIER_DEPTH);

  // --------------------------------------------------------------------------
  // Occupancy and drop
  // --------------------------------------------------------------------------
  // The occupancy counts every entry from its push to its pop, wherever it
  // is held, so the queue holds at most FRONTIER_DEPTH entries in all.
  logic [DEPTH_W:0] occupancy_q;
  logic             drop_q;
  logic             full;
  logic             push_accept;

  assign full        = occupancy_q[DEPTH_W];
  assign push_accept = push_valid & ~full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy_q <= '0;
      drop_q      <= 1'b0;
    end else begin
      occupancy_q <= occupancy_q + {{DEPTH_W{1'b0}}, push_accept} - {{DEPTH_W{1'b0}}, head_pop};
      if (push_valid && full) begin
        drop_q <= 1'b1;
      end else if (drop_clear) begin
        drop_q <= 1'b0;
      end
    end
  end

  assign empty     = (occupancy_q == '0);
  assign drop_flag = drop_q;

  // --------------------------------------------------------------------------
  // Write on port A
  // --------------------------------------------------------------------------
  logic               write_q;
  logic [59:0]        write_entry_q;
  logic [DEPTH_W-1:0] write_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q      <= 1'b0;
      write_addr_q <= '0;
    end else begin
      write_q <= push_accept;
      if (write_q) begin
        write_addr_q <= write_addr_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_accept) begin
      write_entry_q <= push_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Read on port B
  // --------------------------------------------------------------------------
  // A word is read only once its write has completed (stored_q counts those
  // words), so the two ports never meet on one address. At most two reads
  // are in flight or buffered at a time.
  logic [DEPTH_W:0]   stored_q;
  logic [DEPTH_W-1:0] read_addr_q;
  logic               read_issue;
  logic               read_wait_q;
  logic               read_data_valid_q;
  logic [59:0]        read_data_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        bank_dout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         buffer_valid_q;
  logic [59:0]        buffer_entry_q [2];
  logic [2:0]         pending;

  assign pending    = {2'd0, buffer_valid_q[0]} + {2'd0, buffer_valid_q[1]} + {2'd0, read_wait_q} + {2'd0, read_data_valid_q};
  assign read_issue = (stored_q != '0) & (pending < 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_q          <= '0;
      read_addr_q       <= '0;
      read_wait_q       <= 1'b0;
      read_data_valid_q <= 1'b0;
    end else begin
      stored_q          <= stored_q + {{DEPTH_W{1'b0}}, write_q} - {{DEPTH_W{1'b0}}, read_issue};
      read_wait_q       <= read_issue;
      read_data_valid_q <= read_wait_q;
      if (read_issue) begin
        read_addr_q <= read_addr_q + 1'b1;
      end
    end
  end

  // Read data straight into a register at the macro edge
  always_ff @(posedge clk) begin
    read_data_q <= bank_dout[59:0];
  end

  orc_sram_2p512x32 u_bank0 (
    .clk    (clk),
    .a_wen  (write_q),
    .a_addr (write_addr_q),
    .a_din  (write_entry_q[31:0]),
    .b_ren  (read_issue),
    .b_addr (read_addr_q),
    .b_dout (bank_dout[31:0])
  );

  orc_sram_2p512x32 u_bank1 (
    .clk    (clk),
    .a_wen  (write_q),
    .a_addr (write_addr_q),
    .a_din  ({4'd0, write_entry_q[59:32]}),
    .b_ren  (read_issue),
    .b_addr (read_addr_q),
    .b_dout (bank_dout[63:32])
  );

  // --------------------------------------------------------------------------
  // Head buffer
  // --------------------------------------------------------------------------
  logic [1:0] shifted_valid;
  logic [1:0] write_slot;

  always_comb begin
    shifted_valid = head_pop ? {1'b0, buffer_valid_q[1]} : buffer_valid_q;
    write_slot[0] = read_data_valid_q & ~shifted_valid[0];
    write_slot[1] = read_data_valid_q & shifted_valid[0] & ~shifted_valid[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid_q <= 2'b00;
    end else begin
      buffer_valid_q <= shifted_valid | write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (write_slot[0]) begin
      buffer_entry_q[0] <= read_data_q;
    end else if (head_pop) begin
      buffer_entry_q[0] <= buffer_entry_q[1];
    end
    if (write_slot[1]) begin
      buffer_entry_q[1] <= read_data_q;
    end
  end

  assign head_valid = buffer_valid_q[0];
  assign head_entry = buffer_entry_q[0];

endmodule
