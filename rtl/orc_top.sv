// ============================================================================
// orc_top.sv : top level of the octree radius-search clusterer
// ============================================================================

module orc_top
  import orc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pt_valid,
  output logic        pt_ready,
  input  logic [47:0] pt_data,
  input  logic        pt_last,

  output logic        lb_valid,
  input  logic        lb_ready,
  output logic [63:0] lb_data,

  input  logic        rp_clk,
  input  logic        rp_rst_n,
  input  logic        rp_req,
  output logic        rp_ack,
  input  logic        rp_write,
  input  logic [5:0]  rp_addr,
  input  logic [15:0] rp_wdata,
  output logic [15:0] rp_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic                    core_rst_n;
  logic                    port_rst_n;

  orc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  orc_reset_sync u_port_reset_sync (
    .clk        (rp_clk),
    .rst_n      (rp_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (port_rst_n)
  );

  // --------------------------------------------------------------------------
  // Unit connections
  // --------------------------------------------------------------------------
  logic                    frame_start;
  logic                    load_done;
  logic                    end_taken;
  logic                    end_accepted;
  logic                    intake_bld_start;
  logic [TILES-1:0]        intake_bld_valid;
  logic [CODE_W-1:0]       intake_bld_point;
  logic [TILES-1:0]        overflow;
  logic [TILES*TILES-1:0]  spill_map;
  logic [12:0]             points;
  logic [12:0]             dropped;

  logic [RADIUS_W-1:0]     radius_reg;
  logic [MINPTS_W-1:0]     min_points_reg;
  logic [RADIUS_W-1:0]     frame_radius;
  logic [MINPTS_W-1:0]     frame_min_points;
  logic                    config_load;

  logic                    op_valid;
  logic [1:0]              op_code;
  logic [TILES-1:0]        op_mask;
  logic [LABEL_W-1:0]      op_label;
  logic                    expand;
  logic                    query_idle;
  logic                    credits_full;
  logic                    frontier_empty;
  logic                    drop_flag;
  logic                    drop_clear;
  logic                    push_valid;
  logic                    head_valid;
  logic [59:0]             head_entry;
  logic                    head_pop;

  logic                    result_valid;
  logic [1:0]              result_tile;
  logic [1:0]              result_kind;
  logic [CODE_W-1:0]       result_point;
  logic [SLOT_W-1:0]       result_slot;
  logic                    result_take;
  logic                    done_valid;

  logic                    rec_ready;
  logic                    rec_valid;
  logic [LABEL_W-1:0]      rec_label;
  logic                    close_cmd;
  logic                    end_cmd;

  logic [2:0]              phase;
  logic [12:0]             clusters;
  logic [31:0]             cycles;
  logic [8:0]              boxes;
  logic [11:0]             boxes_dropped;

  logic [TILES-1:0]        send_valid;
  logic [1:0]              send_op;
  logic [CODE_W-1:0]       send_point;
  logic [LABEL_W-1:0]      send_label;
  logic [TILES-1:0]        send_owner;
  logic [SLOT_W-1:0]       send_slot;
  logic [TILES-1:0]        merge_credit;

  logic                    bld_start_q;
  logic [TILES-1:0]        bld_valid_q;
  logic [CODE_W-1:0]       bld_point_q;
  logic [TILES-1:0]        qry_valid_q;
  logic [1:0]              qry_op_q;
  logic [CODE_W-1:0]       qry_point_q;
  logic [LABEL_W-1:0]      qry_label_q;
  logic [TILES-1:0]        qry_owner_q;
  logic [SLOT_W-1:0]       qry_slot_q;
  logic [TILES-1:0]        res_credit_q;
  logic [RADIUS_W-1:0]     cfg_radius_q;
  logic [RSQ_W-2:0]        square_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RSQ_W-1:0]        square;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RSQ_W-1:0]        cfg_radius_sq;
  logic [TILES-1:0]        res_valid_q;
  logic [1:0]              res_kind_q  [TILES];
  logic [CODE_W-1:0]       res_point_q [TILES];
  logic [SLOT_W-1:0]       res_slot_q  [TILES];
  logic [TILES-1:0]        build_done_q;

  logic [TILES-1:0]        tile_res_valid;
  logic [1:0]              tile_res_kind  [TILES];
  logic [CODE_W-1:0]       tile_res_point [TILES];
  logic [SLOT_W-1:0]       tile_res_slot  [TILES];
  logic [TILES-1:0]        tile_build_done;
  logic                    config_clk;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  orc_intake u_intake (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pt_valid    (pt_valid),
    .pt_ready    (pt_ready),
    .pt_data     (pt_data),
    .pt_last     (pt_last),
    .end_taken   (end_taken),
    .frame_start (frame_start),
    .load_done   (load_done),
    .bld_start   (intake_bld_start),
    .bld_valid   (intake_bld_valid),
    .bld_point   (intake_bld_point),
    .overflow    (overflow),
    .spill_map   (spill_map),
    .points      (points),
    .dropped     (dropped)
  );

  orc_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .frame_start      (frame_start),
    .load_done        (load_done),
    .end_accepted     (end_accepted),
    .radius_reg       (radius_reg),
    .min_points_reg   (min_points_reg),
    .frame_radius     (frame_radius),
    .frame_min_points (frame_min_points),
    .config_load      (config_load),
    .build_done       (build_done_q),
    .op_valid         (op_valid),
    .op_code          (op_code),
    .op_mask          (op_mask),
    .op_label         (op_label),
    .expand           (expand),
    .query_idle       (query_idle),
    .credits_full     (credits_full),
    .frontier_empty   (frontier_empty),
    .drop_flag        (drop_flag),
    .drop_clear       (drop_clear),
    .push_valid       (push_valid),
    .result_valid     (result_valid),
    .result_tile      (result_tile),
    .result_kind      (result_kind),
    .result_take      (result_take),
    .done_valid       (done_valid),
    .rec_ready        (rec_ready),
    .rec_valid        (rec_valid),
    .rec_label        (rec_label),
    .close_cmd        (close_cmd),
    .end_cmd          (end_cmd),
    .phase            (phase),
    .clusters         (clusters),
    .cycles           (cycles)
  );

  orc_frontier u_frontier (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push_valid (push_valid),
    .push_entry ({result_tile, result_slot, result_point}),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .head_pop   (head_pop),
    .empty      (frontier_empty),
    .drop_flag  (drop_flag),
    .drop_clear (drop_clear)
  );

  orc_query u_query (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .radius       (frame_radius),
    .spill_map    (spill_map),
    .label        (rec_label),
    .expand       (expand),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head_pop     (head_pop),
    .op_valid     (op_valid),
    .op_code      (op_code),
    .op_mask      (op_mask),
    .op_label     (op_label),
    .done_valid   (done_valid),
    .done_tile    (result_tile),
    .qry_valid    (send_valid),
    .qry_op       (send_op),
    .qry_point    (send_point),
    .qry_label    (send_label),
    .qry_owner    (send_owner),
    .qry_slot     (send_slot),
    .idle         (query_idle),
    .credits_full (credits_full)
  );

  orc_merge u_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .res_valid  (res_valid_q),
    .res_kind   (res_kind_q),
    .res_point  (res_point_q),
    .res_slot   (res_slot_q),
    .res_credit (merge_credit),
    .out_valid  (result_valid),
    .out_tile   (result_tile),
    .out_kind   (result_kind),
    .out_point  (result_point),
    .out_slot   (result_slot),
    .out_take   (result_take)
  );

  orc_labeler u_labeler (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .min_points    (frame_min_points),
    .rec_valid     (rec_valid),
    .rec_label     (rec_label),
    .rec_code      (result_point),
    .rec_ready     (rec_ready),
    .close_cmd     (close_cmd),
    .end_cmd       (end_cmd),
    .overflow      (overflow),
    .dropped       (dropped),
    .clusters      (clusters),
    .points        (points),
    .lb_valid      (lb_valid),
    .lb_ready      (lb_ready),
    .lb_data       (lb_data),
    .end_taken     (end_taken),
    .end_accepted  (end_accepted),
    .boxes         (boxes),
    .boxes_dropped (boxes_dropped)
  );

  orc_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .core_reset_n  (rst_n),
    .rp_clk        (rp_clk),
    .rp_rst_n      (port_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .rp_req        (rp_req),
    .rp_ack        (rp_ack),
    .rp_write      (rp_write),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_rdata      (rp_rdata),
    .radius        (radius_reg),
    .min_points    (min_points_reg),
    .phase         (phase),
    .overflow      (overflow),
    .points        (points),
    .dropped       (dropped),
    .clusters      (clusters),
    .boxes         (boxes),
    .boxes_dropped (boxes_dropped),
    .cycles        (cycles),
    .end_accepted  (end_accepted)
  );

  // --------------------------------------------------------------------------
  // Tile port registers
  // --------------------------------------------------------------------------
  // Broadcast fields share one register for the four tiles, whose pins all
  // lie near the die centre.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bld_start_q  <= '0;
      bld_valid_q  <= '0;
      qry_valid_q  <= '0;
      qry_owner_q  <= '0;
      res_credit_q <= '0;
      res_valid_q  <= '0;
      build_done_q <= '0;
    end else begin
      bld_start_q  <= intake_bld_start;
      bld_valid_q  <= intake_bld_valid;
      qry_valid_q  <= send_valid;
      qry_owner_q  <= send_owner;
      res_credit_q <= merge_credit;
      res_valid_q  <= tile_res_valid;
      build_done_q <= tile_build_done;
    end
  end

  always_ff @(posedge clk) begin
    bld_point_q <= intake_bld_point;
    qry_op_q    <= send_op;
    qry_point_q <= send_point;
    qry_label_q <= send_label;
    qry_slot_q  <= send_slot;
    for (int t = 0; t < TILES; t++) begin
      res_kind_q[t]  <= tile_res_kind[t];
      res_point_q[t] <= tile_res_point[t];
      res_slot_q[t]  <= tile_res_slot[t];
    end
  end

  // Radius and its square load once a frame. Bit 1 of a square is always 0,
  // so it is tied rather than held in a register.
  localparam logic [RSQ_W-1:0] SQUARE_RESET = RSQ_W'(RADIUS_RESET) * RSQ_W'(RADIUS_RESET);

  assign square        = RSQ_W'(frame_radius) * RSQ_W'(frame_radius);
  assign cfg_radius_sq = {square_q[RSQ_W-2:1], 1'b0, square_q[0]};

  orc_clock_gate u_config_gate (
    .clk     (clk),
    .en      (config_load),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_radius_q <= RADIUS_RESET;
      square_q     <= {SQUARE_RESET[RSQ_W-1:2], SQUARE_RESET[0]};
    end else begin
      cfg_radius_q <= frame_radius;
      square_q     <= {square[RSQ_W-1:2], square[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Search tiles
  // --------------------------------------------------------------------------
  // The tiles synchronize rst_n themselves. Their point count and full flag
  // are not needed here, because the intake keeps its own fill counts.
  /* verilator lint_off PINCONNECTEMPTY */

  orc_tile u_tile0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .bld_start      (bld_start_q),
    .bld_valid      (bld_valid_q[0]),
    .bld_point      (bld_point_q),
    .qry_valid      (qry_valid_q[0]),
    .qry_op         (qry_op_q),
    .qry_point      (qry_point_q),
    .qry_label      (qry_label_q),
    .qry_owner      (qry_owner_q[0]),
    .qry_slot       (qry_slot_q),
    .res_valid      (tile_res_valid[0]),
    .res_kind       (tile_res_kind[0]),
    .res_point      (tile_res_point[0]),
    .res_slot       (tile_res_slot[0]),
    .res_credit     (res_credit_q[0]),
    .cfg_radius     (cfg_radius_q),
    .cfg_radius_sq  (cfg_radius_sq),
    .sts_count      (),
    .sts_full       (),
    .sts_build_done (tile_build_done[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  orc_tile u_tile1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .bld_start      (bld_start_q),
    .bld_valid      (bld_valid_q[1]),
    .bld_point      (bld_point_q),
    .qry_valid      (qry_valid_q[1]),
    .qry_op         (qry_op_q),
    .qry_point      (qry_point_q),
    .qry_label      (qry_label_q),
    .qry_owner      (qry_owner_q[1]),
    .qry_slot       (qry_slot_q),
    .res_valid      (tile_res_valid[1]),
    .res_kind       (tile_res_kind[1]),
    .res_point      (tile_res_point[1]),
    .res_slot       (tile_res_slot[1]),
    .res_credit     (res_credit_q[1]),
    .cfg_radius     (cfg_radius_q),
    .cfg_radius_sq  (cfg_radius_sq),
    .sts_count      (),
    .sts_full       (),
    .sts_build_done (tile_build_done[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  orc_tile u_tile2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .bld_start      (bld_start_q),
    .bld_valid      (bld_valid_q[2]),
    .bld_point      (bld_point_q),
    .qry_valid      (qry_valid_q[2]),
    .qry_op         (qry_op_q),
    .qry_point      (qry_point_q),
    .qry_label      (qry_label_q),
    .qry_owner      (qry_owner_q[2]),
    .qry_slot       (qry_slot_q),
    .res_valid      (tile_res_valid[2]),
    .res_kind       (tile_res_kind[2]),
    .res_point      (tile_res_point[2]),
    .res_slot       (tile_res_slot[2]),
    .res_credit     (res_credit_q[2]),
    .cfg_radius     (cfg_radius_q),
    .cfg_radius_sq  (cfg_radius_sq),
    .sts_count      (),
    .sts_full       (),
    .sts_build_done (tile_build_done[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  orc_tile u_tile3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .bld_start      (bld_start_q),
    .bld_valid      (bld_valid_q[3]),
    .bld_point      (bld_point_q),
    .qry_valid      (qry_valid_q[3]),
    .qry_op         (qry_op_q),
    .qry_point      (qry_point_q),
    .qry_label      (qry_label_q),
    .qry_owner      (qry_owner_q[3]),
    .qry_slot       (qry_slot_q),
    .res_valid      (tile_res_valid[3]),
    .res_kind       (tile_res_kind[3]),
    .res_point      (tile_res_point[3]),
    .res_slot       (tile_res_slot[3]),
    .res_credit     (res_credit_q[3]),
    .cfg_radius     (cfg_radius_q),
    .cfg_radius_sq  (cfg_radius_sq),
    .sts_count      (),
    .sts_full       (),
    .sts_build_done (tile_build_done[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The top's own chains are stitched after synthesis
  assign scan_out[19:16] = '0;

endmodule
