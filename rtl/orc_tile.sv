// ============================================================================
// orc_tile.sv : search tile
// ============================================================================
// Ports as doc/interface.rst section 6, Table 4. Every input goes straight
// into a register and every output comes straight from one. The core reset
// is synchronized here (scan_mode bypasses the synchronizer). The units:
//
//   orc_tile_store    slot writes, octree build, point count and build done
//   orc_tile_context  one query each, QUERY_CONTEXTS of them
//   orc_tile_descend  descent pipeline shared by the contexts
//   orc_tile_scan     bucket queue, distance, claims, seeds, sweeps, records
//   orc_tile_arb      ports of the two node banks and the two leaf banks
//
// A query is taken by the lowest-numbered idle context, which loads the
// centre and label, and a cycle later the clamped box (centre -/+ r with one
// extra bit, clamped to 0 and 65,535 on each axis) formed and registered
// here from the input registers.
// scan_out is tied low; scan is inserted later.

module orc_tile
  import orc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bld_start,
  input  logic                  bld_valid,
  input  logic [CODE_W-1:0]     bld_point,
  input  logic                  qry_valid,
  input  logic [1:0]            qry_op,
  input  logic [CODE_W-1:0]     qry_point,
  input  logic [LABEL_W-1:0]    qry_label,
  input  logic                  qry_owner,
  input  logic [SLOT_W-1:0]     qry_slot,
  output logic                  res_valid,
  output logic [1:0]            res_kind,
  output logic [CODE_W-1:0]     res_point,
  output logic [SLOT_W-1:0]     res_slot,
  input  logic                  res_credit,
  input  logic [RADIUS_W-1:0]   cfg_radius,
  input  logic [RSQ_W-1:0]      cfg_radius_sq,
  output logic [COUNT_W-1:0]    sts_count,
  output logic                  sts_full,
  output logic                  sts_build_done,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  localparam int NCTX     = QUERY_CONTEXTS;
  localparam int CTX_W    = (NCTX > 4) ? 3 : ((NCTX > 2) ? 2 : 1);
  localparam int BQ_DEPTH = 8;
  localparam int BQ_W     = 4;

  // ------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------
  logic                         rst_sync_n;

  orc_reset_sync u_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------
  logic                         bld_start_q;
  logic                         bld_valid_q;
  logic [CODE_W-1:0]            bld_point_q;
  logic                         qry_valid_q;
  logic [1:0]                   qry_op_q;
  logic [CODE_W-1:0]            qry_point_q;
  logic [LABEL_W-1:0]           qry_label_q;
  logic                         qry_owner_q;
  logic [SLOT_W-1:0]            qry_slot_q;
  logic                         res_credit_q;
  logic [RADIUS_W-1:0]          cfg_radius_q;
  logic [RSQ_W-1:0]             cfg_radius_sq_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bld_start_q <= 1'b0;
      bld_valid_q <= 1'b0;
      bld_point_q <= '0;
      qry_valid_q <= 1'b0;
      qry_op_q <= '0;
      qry_point_q <= '0;
      qry_label_q <= '0;
      qry_owner_q <= 1'b0;
      qry_slot_q <= '0;
      res_credit_q <= 1'b0;
      cfg_radius_q <= '0;
      cfg_radius_sq_q <= '0;
    end else begin
      bld_start_q <= bld_start;
      bld_valid_q <= bld_valid;
      bld_point_q <= bld_point;
      qry_valid_q <= qry_valid;
      qry_op_q <= qry_op;
      qry_point_q <= qry_point;
      qry_label_q <= qry_label;
      qry_owner_q <= qry_owner;
      qry_slot_q <= qry_slot;
      res_credit_q <= res_credit;
      cfg_radius_q <= cfg_radius;
      cfg_radius_sq_q <= cfg_radius_sq;
    end
  end

  logic                         op_query;
  logic                         op_build;
  logic                         op_seed;
  logic                         op_sweep;

  assign op_query = qry_valid_q && (qry_op_q == OP_QUERY);
  assign op_build = qry_valid_q && (qry_op_q == OP_BUILD);
  assign op_seed = qry_valid_q && (qry_op_q == OP_SEED);
  assign op_sweep = qry_valid_q && (qry_op_q == OP_SWEEP);

  // ------------------------------------------------------------------
  // Query box: centre -/+ r with one extra bit, clamped to 0 and 65,535,
  // registered; the context that takes a query loads it a cycle later
  // ------------------------------------------------------------------
  logic [2:0][15:0]             q_lo;
  logic [2:0][15:0]             q_hi;
  logic [2:0][15:0]             q_lo_q;
  logic [2:0][15:0]             q_hi_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      q_lo_q <= '0;
      q_hi_q <= '0;
    end else begin
      q_lo_q <= q_lo;
      q_hi_q <= q_hi;
    end
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic [15:0] u;
      logic [16:0] dn;
      logic [16:0] up;
      for (int i = 0; i < 16; i++) begin
        u[i] = qry_point_q[3 * i + a];
      end
      dn = {1'b0, u} - {8'd0, cfg_radius_q};
      up = {1'b0, u} + {8'd0, cfg_radius_q};
      q_lo[a] = dn[16] ? 16'd0 : dn[15:0];
      q_hi[a] = up[16] ? 16'hFFFF : up[15:0];
    end
  end

  // ------------------------------------------------------------------
  // Contexts
  // ------------------------------------------------------------------
  logic [NCTX-1:0]              c_busy;
  logic [NCTX-1:0]              c_accept;
  logic [NCTX-1:0]              c_fl_req;
  logic [NCTX-1:0][SLOT_W-1:0]  c_fl_slot;
  logic [NCTX-1:0]              c_fl_gnt;
  logic [NCTX-1:0]              c_ds_req;
  logic [NCTX-1:0][NODE_W-1:0]  c_ds_entry;
  logic [NCTX-1:0]              c_ds_gnt;
  logic [NCTX-1:0]              c_ds_blocked;
  logic [NCTX-1:0]              pk_take;
  logic [NCTX-1:0]              pk_child;
  logic [NCTX-1:0][2:0]         pk_c;
  logic [NCTX-1:0][2:0]         pk_rank;
  logic [NCTX-1:0][7:0]         pk_cand;
  logic [NCTX-1:0][7:0]         pk_occ;
  logic [NCTX-1:0][NODE_W-1:0]  pk_base;
  logic [NCTX-1:0][7:0]         c_overlap;
  logic [NCTX-1:0]              c_pop_valid;
  logic [NCTX-1:0][CODE_W-1:0]  c_centre;
  logic [NCTX-1:0][LABEL_W-1:0] c_label;
  logic [NCTX-1:0]              c_done;

  // the lowest-numbered idle context takes the query
  always_comb begin
    c_accept = '0;
    for (int i = NCTX - 1; i >= 0; i--) begin
      if (op_query && !c_busy[i]) begin
        c_accept = '0;
        c_accept[i] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < NCTX; i++) begin : g_ctx
    orc_tile_context u_ctx (
      .clk         (clk),
      .rst_n       (rst_sync_n),
      .scan_en     (scan_en),
      .accept      (c_accept[i]),
      .q_point     (qry_point_q),
      .q_label     (qry_label_q),
      .q_owner     (qry_owner_q),
      .q_slot      (qry_slot_q),
      .q_lo        (q_lo_q),
      .q_hi        (q_hi_q),
      .busy        (c_busy[i]),
      .fl_req      (c_fl_req[i]),
      .fl_slot     (c_fl_slot[i]),
      .fl_gnt      (c_fl_gnt[i]),
      .ds_req      (c_ds_req[i]),
      .ds_entry    (c_ds_entry[i]),
      .ds_gnt      (c_ds_gnt[i]),
      .ds_blocked  (c_ds_blocked[i]),
      .pk_take     (pk_take[i]),
      .pk_child    (pk_child[i]),
      .pk_c        (pk_c[i]),
      .pk_rank     (pk_rank[i]),
      .pk_cand     (pk_cand[i]),
      .pk_occ      (pk_occ[i]),
      .pk_base     (pk_base[i]),
      .overlap     (c_overlap[i]),
      .pop_valid   (c_pop_valid[i]),
      .centre      (c_centre[i]),
      .label       (c_label[i]),
      .done        (c_done[i])
    );
  end

  // ------------------------------------------------------------------
  // Store and build
  // ------------------------------------------------------------------
  logic [1:0]                   st_nd_req;
  logic [1:0]                   st_nd_we;
  logic [1:0][8:0]              st_nd_addr;
  logic [1:0][31:0]             st_nd_wdata;
  logic [1:0]                   st_lf_req;
  logic [1:0]                   st_lf_we;
  logic [1:0][8:0]              st_lf_addr;
  logic [1:0][59:0]             st_lf_wdata;
  logic [1:0][31:0]             rd_nd_q;
  logic [1:0][63:0]             rd_lf_q;
  logic [COUNT_W-1:0]           count;
  logic                         full;
  logic                         build_done;

  orc_tile_store u_store (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .bld_start   (bld_start_q),
    .bld_valid   (bld_valid_q),
    .bld_point   (bld_point_q),
    .op_build    (op_build),
    .count       (count),
    .full        (full),
    .build_done  (build_done),
    .nd_req      (st_nd_req),
    .nd_we       (st_nd_we),
    .nd_addr     (st_nd_addr),
    .nd_wdata    (st_nd_wdata),
    .rd_nd_q     (rd_nd_q),
    .lf_req      (st_lf_req),
    .lf_we       (st_lf_we),
    .lf_addr     (st_lf_addr),
    .lf_wdata    (st_lf_wdata),
    .rd_lf_q     (rd_lf_q)
  );

  // ------------------------------------------------------------------
  // Descent
  // ------------------------------------------------------------------
  logic [1:0]                   ds_nd_req;
  logic [1:0][8:0]              ds_nd_addr;
  logic [BQ_W-1:0]              bq_used;
  logic [1:0]                   bq_push;
  logic [1:0][CTX_W-1:0]        bq_ctx;
  logic [1:0][SLOT_W-1:0]       bq_first;
  logic [1:0][COUNT_W-1:0]      bq_count;
  logic [1:0]                   bq_last;

  orc_tile_descend #(
    .NCTX     (NCTX),
    .CTX_W    (CTX_W),
    .BQ_DEPTH (BQ_DEPTH),
    .BQ_W     (BQ_W)
  ) u_descend (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .c_req       (c_ds_req),
    .c_entry     (c_ds_entry),
    .c_gnt       (c_ds_gnt),
    .c_blocked   (c_ds_blocked),
    .c_overlap   (c_overlap),
    .c_pop_valid (c_pop_valid),
    .pk_take     (pk_take),
    .pk_child    (pk_child),
    .pk_c        (pk_c),
    .pk_rank     (pk_rank),
    .pk_cand     (pk_cand),
    .pk_occ      (pk_occ),
    .pk_base     (pk_base),
    .nd_req      (ds_nd_req),
    .nd_addr     (ds_nd_addr),
    .rd_nd_q     (rd_nd_q),
    .bq_used     (bq_used),
    .bq_push     (bq_push),
    .bq_ctx      (bq_ctx),
    .bq_first    (bq_first),
    .bq_count    (bq_count),
    .bq_last     (bq_last)
  );

  // ------------------------------------------------------------------
  // Scanner
  // ------------------------------------------------------------------
  logic                         sc_req;
  logic [SLOT_W-1:0]            sc_slot;
  logic                         sc_gnt;
  logic                         cl_req;
  logic                         cl_hold;
  logic [SLOT_W-1:0]            cl_slot;
  logic [LABEL_W-1:0]           cl_label;
  logic                         cl_gnt;
  logic                         rec_valid;
  logic [1:0]                   rec_kind;
  logic [CODE_W-1:0]            rec_point;
  logic [SLOT_W-1:0]            rec_slot;

  orc_tile_scan #(
    .NCTX     (NCTX),
    .CTX_W    (CTX_W),
    .BQ_DEPTH (BQ_DEPTH),
    .BQ_W     (BQ_W)
  ) u_scan (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .frame_start (bld_start_q),
    .op_seed     (op_seed),
    .op_sweep    (op_sweep),
    .op_label    (qry_label_q),
    .count       (count),
    .radius      (cfg_radius_q),
    .radius_sq   (cfg_radius_sq_q),
    .bq_push     (bq_push),
    .bq_ctx      (bq_ctx),
    .bq_first    (bq_first),
    .bq_count    (bq_count),
    .bq_last     (bq_last),
    .bq_used     (bq_used),
    .c_centre    (c_centre),
    .c_label     (c_label),
    .c_done      (c_done),
    .sc_req      (sc_req),
    .sc_slot     (sc_slot),
    .sc_gnt      (sc_gnt),
    .cl_req      (cl_req),
    .cl_hold     (cl_hold),
    .cl_slot     (cl_slot),
    .cl_label    (cl_label),
    .rd_lf_q     (rd_lf_q),
    .res_credit  (res_credit_q),
    .rec_valid   (rec_valid),
    .rec_kind    (rec_kind),
    .rec_point   (rec_point),
    .rec_slot    (rec_slot)
  );

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------
  orc_tile_arb #(
    .NCTX (NCTX)
  ) u_arb (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .st_nd_req   (st_nd_req),
    .st_nd_we    (st_nd_we),
    .st_nd_addr  (st_nd_addr),
    .st_nd_wdata (st_nd_wdata),
    .ds_nd_req   (ds_nd_req),
    .ds_nd_addr  (ds_nd_addr),
    .rd_nd_q     (rd_nd_q),
    .st_lf_req   (st_lf_req),
    .st_lf_we    (st_lf_we),
    .st_lf_addr  (st_lf_addr),
    .st_lf_wdata (st_lf_wdata),
    .cl_req      (cl_req),
    .cl_hold     (cl_hold),
    .cl_slot     (cl_slot),
    .cl_label    (cl_label),
    .cl_gnt      (cl_gnt),
    .fl_req      (c_fl_req),
    .fl_slot     (c_fl_slot),
    .fl_gnt      (c_fl_gnt),
    .sc_req      (sc_req),
    .sc_slot     (sc_slot),
    .sc_gnt      (sc_gnt),
    .rd_lf_q     (rd_lf_q)
  );

  // ------------------------------------------------------------------
  // Output registers
  // ------------------------------------------------------------------
  logic                         res_valid_q;
  logic [1:0]                   res_kind_q;
  logic [CODE_W-1:0]            res_point_q;
  logic [SLOT_W-1:0]            res_slot_q;
  logic [COUNT_W-1:0]           sts_count_q;
  logic                         sts_full_q;
  logic                         sts_build_done_q;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      res_valid_q <= 1'b0;
      res_kind_q <= '0;
      res_point_q <= '0;
      res_slot_q <= '0;
      sts_count_q <= '0;
      sts_full_q <= 1'b0;
      sts_build_done_q <= 1'b0;
    end else begin
      res_valid_q <= rec_valid;
      if (rec_valid) begin
        res_kind_q <= rec_kind;
        res_point_q <= rec_point;
        res_slot_q <= rec_slot;
      end
      sts_count_q <= count;
      sts_full_q <= full;
      sts_build_done_q <= build_done;
    end
  end

  assign res_valid = res_valid_q;
  assign res_kind = res_kind_q;
  assign res_point = res_point_q;
  assign res_slot = res_slot_q;
  assign sts_count = sts_count_q;
  assign sts_full = sts_full_q;
  assign sts_build_done = sts_build_done_q;
  assign scan_out = 4'd0;

  // inputs without a function before scan insertion, and a grant that only
  // the arbiter's check reads
  logic                         unused_ok;
  assign unused_ok = ^{scan_in, cl_gnt};

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  // The top sends a query only when a context is free.
  a_query_context : assert property (@(posedge clk) disable iff (!rst_sync_n) op_query |-> !(&c_busy));

endmodule
