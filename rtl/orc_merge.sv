// ============================================================================
// orc_merge.sv : result buffers of the tiles and their merge
// ============================================================================

module orc_merge
  import orc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [TILES-1:0]        res_valid,
  input  logic [1:0]              res_kind  [TILES],
  input  logic [CODE_W-1:0]       res_point [TILES],
  input  logic [SLOT_W-1:0]       res_slot  [TILES],
  output logic [TILES-1:0]        res_credit,

  output logic                    out_valid,
  output logic [1:0]              out_tile,
  output logic [1:0]              out_kind,
  output logic [CODE_W-1:0]       out_point,
  output logic [SLOT_W-1:0]       out_slot,
  input  logic                    out_take
);

  localparam int ENTRY_W = 2 + CODE_W + SLOT_W;
  localparam int INDEX_W = $clog2(RESULT_DEPTH);

  // --------------------------------------------------------------------------
  // Result buffers
  // --------------------------------------------------------------------------
  // A tile sends only while it holds a credit, so a buffer never overflows.
  logic [ENTRY_W-1:0] entry_q [TILES][RESULT_DEPTH];
  logic [INDEX_W-1:0] write_index_q [TILES];
  logic [INDEX_W-1:0] read_index_q  [TILES];
  logic [INDEX_W:0]   count_q       [TILES];
  logic [TILES-1:0]   nonempty;
  logic [TILES-1:0]   pop;
  logic [ENTRY_W-1:0] head [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      nonempty[t] = (count_q[t] != '0);
      head[t]     = entry_q[t][read_index_q[t]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        write_index_q[t] <= '0;
        read_index_q[t]  <= '0;
        count_q[t]       <= '0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (res_valid[t]) begin
          write_index_q[t] <= write_index_q[t] + 1'b1;
        end
        if (pop[t]) begin
          read_index_q[t] <= read_index_q[t] + 1'b1;
        end
        count_q[t] <= count_q[t] + (INDEX_W+1)'(res_valid[t]) - (INDEX_W+1)'(pop[t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (res_valid[t]) begin
        entry_q[t][write_index_q[t]] <= {res_kind[t], res_point[t], res_slot[t]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin merge
  // --------------------------------------------------------------------------
  logic               out_valid_q;
  logic [1:0]         out_tile_q;
  logic [ENTRY_W-1:0] out_entry_q;
  logic [1:0]         last_q;
  logic               out_load;
  logic               grant_valid;
  logic [1:0]         grant;
  logic [1:0]         candidate;

  always_comb begin
    grant_valid = 1'b0;
    grant       = '0;
    for (int step = 1; step <= TILES; step++) begin
      candidate = last_q + 2'(step);
      if (!grant_valid && nonempty[candidate]) begin
        grant_valid = 1'b1;
        grant       = candidate;
      end
    end
  end

  assign out_load = grant_valid & (~out_valid_q | out_take);

  always_comb begin
    pop = '0;
    if (out_load) begin
      pop[grant] = 1'b1;
    end
  end

  assign res_credit = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      last_q      <= '0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
      last_q      <= grant;
    end else if (out_take) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_tile_q  <= grant;
      out_entry_q <= head[grant];
    end
  end

  assign out_valid = out_valid_q;
  assign out_tile  = out_tile_q;
  assign out_kind  = out_entry_q[ENTRY_W-1 -: 2];
  assign out_point = out_entry_q[SLOT_W +: CODE_W];
  assign out_slot  = out_entry_q[SLOT_W-1:0];

endmodule
