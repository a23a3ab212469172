// ============================================================================
// orc_intake.sv : point intake, hash and dispatch to the tiles
// ============================================================================

module orc_intake
  import orc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    pt_valid,
  output logic                    pt_ready,
  input  logic [47:0]             pt_data,
  input  logic                    pt_last,

  input  logic                    end_taken,
  output logic                    frame_start,
  output logic                    load_done,

  output logic                    bld_start,
  output logic [TILES-1:0]        bld_valid,
  output logic [CODE_W-1:0]       bld_point,

  output logic [TILES-1:0]        overflow,
  output logic [TILES*TILES-1:0]  spill_map,
  output logic [12:0]             points,
  output logic [12:0]             dropped
);

  // --------------------------------------------------------------------------
  // Point code and home tile
  // --------------------------------------------------------------------------
  function automatic logic [CODE_W-1:0] point_code(input logic [47:0] point);
    logic [15:0] ux;
    logic [15:0] uy;
    logic [15:0] uz;
    logic [CODE_W-1:0] code;
    ux = point[15:0] ^ 16'h8000;
    uy = point[31:16] ^ 16'h8000;
    uz = point[47:32] ^ 16'h8000;
    for (int i = 0; i < 16; i++) begin
      code[3*i]   = ux[i];
      code[3*i+1] = uy[i];
      code[3*i+2] = uz[i];
    end
    return code;
  endfunction

  function automatic logic [1:0] fold(input logic [5:0] coarse);
    return coarse[1:0] ^ coarse[3:2] ^ coarse[5:4];
  endfunction

  function automatic logic [1:0] home_tile(input logic [5:0] cell_x, input logic [5:0] cell_y,
                                           input logic [5:0] cell_z);
    logic [1:0] fold_y;
    fold_y = fold(cell_y);
    return fold(cell_x) ^ {fold_y[0], fold_y[1]} ^ fold(cell_z);
  endfunction

  // --------------------------------------------------------------------------
  // Port and skid buffer
  // --------------------------------------------------------------------------
  // Entry 0 is the head. Data registers load from pt_data on internal state
  // alone, so pt_valid reaches only the valid, frame and ready flops.
  logic        ready_q;
  logic        in_frame_q;
  logic        closed_q;
  logic        start_q;
  logic [1:0]  skid_valid_q;
  logic [48:0] skid_entry_q [2];
  logic        accept;
  logic        skid_pop;
  logic        closed_next;
  logic        skid_full_next;

  assign accept = pt_valid & ready_q;
  assign closed_next = (closed_q | (accept & pt_last)) & ~end_taken;

  always_comb begin
    if (skid_pop) begin
      skid_full_next = skid_valid_q[1] & accept;
    end else begin
      skid_full_next = skid_valid_q[1] | (skid_valid_q[0] & accept);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      in_frame_q   <= 1'b0;
      closed_q     <= 1'b0;
      start_q      <= 1'b0;
      skid_valid_q <= 2'b00;
    end else begin
      ready_q    <= ~closed_next & ~skid_full_next;
      in_frame_q <= (in_frame_q | accept) & ~(accept & pt_last);
      closed_q   <= closed_next;
      start_q    <= accept & ~in_frame_q;
      if (skid_pop) begin
        skid_valid_q[0] <= skid_valid_q[1] | accept;
        skid_valid_q[1] <= skid_valid_q[1] & accept;
      end else if (!skid_valid_q[0]) begin
        skid_valid_q[0] <= accept;
      end else if (!skid_valid_q[1]) begin
        skid_valid_q[1] <= accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_entry_q[0] <= skid_valid_q[1] ? skid_entry_q[1] : {pt_last, pt_data};
    end else if (!skid_valid_q[0]) begin
      skid_entry_q[0] <= {pt_last, pt_data};
    end
    if ((skid_pop && skid_valid_q[1]) || (!skid_pop && skid_valid_q[0] && !skid_valid_q[1])) begin
      skid_entry_q[1] <= {pt_last, pt_data};
    end
  end

  assign pt_ready = ready_q;
  assign frame_start = start_q;

  // --------------------------------------------------------------------------
  // Code stage
  // --------------------------------------------------------------------------
  logic              code_valid_q;
  logic [CODE_W-1:0] code_q;
  logic [1:0]        home_q;
  logic              code_last_q;
  logic              code_load;
  logic              started_q;
  logic              inserting;
  logic              dispatching;

  assign inserting   = code_valid_q & ~started_q;
  assign dispatching = code_valid_q & started_q;
  assign code_load   = ~code_valid_q | dispatching;
  assign skid_pop    = code_load & skid_valid_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid_q <= 1'b0;
    end else if (code_load) begin
      code_valid_q <= skid_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (code_load) begin
      code_q      <= point_code(skid_entry_q[0][47:0]);
      home_q      <= home_tile(skid_entry_q[0][15:10] ^ 6'h20, skid_entry_q[0][31:26] ^ 6'h20,
                               skid_entry_q[0][47:42] ^ 6'h20);
      code_last_q <= skid_entry_q[0][48];
    end
  end

  // --------------------------------------------------------------------------
  // Tile choice and frame counts
  // --------------------------------------------------------------------------
  // The first point of a frame waits one cycle here while bld_start goes
  // out ahead of it and the counts are cleared.
  //
  // The least-filled tile is ranked a cycle ahead from the registered counts,
  // keeping the runner-up and its gap. If the previous point went to the
  // least-filled tile, the runner-up takes over when it is now lower, or
  // equal with a lower index. This keeps the ranking off the one-cycle loop
  // through the counts.
  logic [COUNT_W-1:0] fill_q [TILES];
  logic [TILES-1:0]   overflow_q;
  logic [15:0]        spill_q;
  logic [12:0]        points_q;
  logic [12:0]        dropped_q;
  logic [1:0]         least_q;
  logic [1:0]         second_q;
  logic [1:0]         gap_q;
  logic               bumped_q;
  logic [1:0]         bumped_tile_q;
  logic               home_full;
  logic               storing;
  logic [1:0]         least;
  logic [1:0]         target;
  logic               ahead [TILES][TILES];
  logic [1:0]         rank [TILES];
  logic [1:0]         first_rank;
  logic [1:0]         second_rank;
  logic [COUNT_W-1:0] gap;

  assign home_full = fill_q[home_q][COUNT_W-1];
  assign storing   = dispatching & ~points_q[12];

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      for (int j = 0; j < TILES; j++) begin
        if (i < j) begin
          ahead[i][j] = (fill_q[i] <= fill_q[j]);
        end else if (i > j) begin
          ahead[i][j] = (fill_q[i] < fill_q[j]);
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
    end
    first_rank  = 2'd0;
    second_rank = 2'd0;
    for (int i = 0; i < TILES; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < TILES; j++) begin
        rank[i] = rank[i] + 2'(ahead[j][i]);
      end
      if (rank[i] == 2'd0) begin
        first_rank = 2'(i);
      end
      if (rank[i] == 2'd1) begin
        second_rank = 2'(i);
      end
    end
    gap = fill_q[second_rank] - fill_q[first_rank];
  end

  always_comb begin
    least = least_q;
    if (bumped_q && bumped_tile_q == least_q) begin
      if (gap_q == 2'd0) begin
        least = second_q;
      end else if (gap_q == 2'd1 && second_q < least_q) begin
        least = second_q;
      end
    end
    target = home_full ? least : home_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      least_q       <= 2'd0;
      second_q      <= 2'd1;
      gap_q         <= 2'd0;
      bumped_q      <= 1'b0;
      bumped_tile_q <= 2'd0;
    end else if (inserting) begin
      least_q       <= 2'd0;
      second_q      <= 2'd1;
      gap_q         <= 2'd0;
      bumped_q      <= 1'b0;
    end else begin
      least_q       <= first_rank;
      second_q      <= second_rank;
      gap_q         <= (gap > 11'd1) ? 2'd2 : gap[1:0];
      bumped_q      <= storing;
      bumped_tile_q <= target;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q  <= 1'b0;
      overflow_q <= '0;
      spill_q    <= '0;
      points_q   <= '0;
      dropped_q  <= '0;
      for (int t = 0; t < TILES; t++) begin
        fill_q[t] <= '0;
      end
    end else if (inserting) begin
      started_q  <= 1'b1;
      overflow_q <= '0;
      spill_q    <= '0;
      points_q   <= '0;
      dropped_q  <= '0;
      for (int t = 0; t < TILES; t++) begin
        fill_q[t] <= '0;
      end
    end else if (dispatching) begin
      if (code_last_q) begin
        started_q <= 1'b0;
      end
      if (points_q[12]) begin
        if (dropped_q != 13'h1FFF) begin
          dropped_q <= dropped_q + 13'd1;
        end
      end else begin
        points_q <= points_q + 13'd1;
        for (int t = 0; t < TILES; t++) begin
          if (target == 2'(t)) begin
            fill_q[t] <= fill_q[t] + 11'd1;
          end
        end
        if (home_full) begin
          overflow_q[home_q]        <= 1'b1;
          spill_q[{home_q, target}] <= 1'b1;
        end
      end
    end
  end

  assign overflow  = overflow_q;
  assign spill_map = spill_q;
  assign points    = points_q;
  assign dropped   = dropped_q;

  // --------------------------------------------------------------------------
  // Dispatch and band stage
  // --------------------------------------------------------------------------
  logic              send_start_q;
  logic [TILES-1:0]  send_valid_q;
  logic              send_last_q;
  logic [CODE_W-1:0] send_code_q;
  logic              band_start_q;
  logic [TILES-1:0]  band_valid_q;
  logic              band_last_q;
  logic [CODE_W-1:0] band_code_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_start_q <= 1'b0;
      send_valid_q <= '0;
      send_last_q  <= 1'b0;
      band_start_q <= 1'b0;
      band_valid_q <= '0;
      band_last_q  <= 1'b0;
    end else begin
      send_start_q <= inserting;
      send_valid_q <= '0;
      if (storing) begin
        send_valid_q[target] <= 1'b1;
      end
      send_last_q  <= dispatching & code_last_q;
      band_start_q <= send_start_q;
      band_valid_q <= send_valid_q;
      band_last_q  <= send_last_q;
    end
  end

  always_ff @(posedge clk) begin
    send_code_q <= code_q;
    band_code_q <= send_code_q;
  end

  assign bld_start = band_start_q;
  assign bld_valid = band_valid_q;
  assign bld_point = band_code_q;
  assign load_done = band_last_q;

endmodule
