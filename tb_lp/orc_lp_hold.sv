// ============================================================================
// orc_lp_hold.sv : proposed clock-gate enables checked on the 1.3 RTL
// ============================================================================

`timescale 1ns/1ps

// Each unit gets the enables of its register groups, formed from its own
// signals as the OR of every condition under which the RTL assigns the group,
// and one orc_lp_hold_check for each gate. States are decoded in the bind
// statements, in the unit's own names.

// ============================================================================
// Scanner: record FIFO (G1) and bucket queue (G3)
// ============================================================================
module orc_lp_scan_hold
  import orc_pkg::*;
#(
  parameter int CTX_W    = 1,
  parameter int BQ_DEPTH = 8
) (
  input logic                              clk,
  input logic                              rst_n,
  input logic                              frame_start,
  input logic                              f_push,
  input logic [2:0]                        f_wptr_q,
  input logic [7:0][1:0]                   f_kind_q,
  input logic [7:0][CODE_W-1:0]            f_point_q,
  input logic [7:0][SLOT_W-1:0]            f_slot_q,
  input logic [1:0]                        bq_push,
  input logic [$clog2(BQ_DEPTH)-1:0]       bq_wptr_q,
  input logic [BQ_DEPTH-1:0][CTX_W-1:0]    bq_ctx_q,
  input logic [BQ_DEPTH-1:0][SLOT_W-1:0]   bq_first_q,
  input logic [BQ_DEPTH-1:0][COUNT_W-1:0]  bq_count_q,
  input logic [BQ_DEPTH-1:0]               bq_last_q
);

  localparam int BQP_W = $clog2(BQ_DEPTH);

  logic [7:0]          g1_fifo_en;
  logic [BQ_DEPTH-1:0] g3_bucket_en;
  logic [BQP_W-1:0]    bq_second;

  // push 1 writes behind push 0
  assign bq_second = bq_wptr_q + BQP_W'(bq_push[0]);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      g1_fifo_en[i] = !frame_start && f_push && (f_wptr_q == 3'(i));
    end
    for (int i = 0; i < BQ_DEPTH; i++) begin
      g3_bucket_en[i] = (bq_push[0] && (bq_wptr_q == BQP_W'(i))) || (bq_push[1] && (bq_second == BQP_W'(i)));
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_fifo
    orc_lp_hold_check #(.GROUP("g1_fifo"), .INDEX(i), .WIDTH(2 + CODE_W + SLOT_W)) u_check (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (g1_fifo_en[i]),
      .value ({f_kind_q[i], f_point_q[i], f_slot_q[i]})
    );
  end

  for (genvar i = 0; i < BQ_DEPTH; i++) begin : g_bucket
    orc_lp_hold_check #(.GROUP("g3_bucket"), .INDEX(i), .WIDTH(CTX_W + SLOT_W + COUNT_W + 1)) u_check (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (g3_bucket_en[i]),
      .value ({bq_ctx_q[i], bq_first_q[i], bq_count_q[i], bq_last_q[i]})
    );
  end

endmodule

// ============================================================================
// Context: descent stack by level (G2)
// ============================================================================
module orc_lp_context_hold
  import orc_pkg::*;
(
  input logic                          clk,
  input logic                          rst_n,
  input logic                          st_desc,
  input logic                          pk_take,
  input logic [4:0]                    level_q,
  input logic [LEVELS-1:0][7:0]        cand_q,
  input logic [LEVELS-1:0][7:0]        occ_q,
  input logic [LEVELS-1:0][NODE_W-1:0] base_q
);

  logic [LEVELS-1:0] g2_level_en;

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      g2_level_en[l] = st_desc && pk_take && !level_q[4] && (level_q[3:0] == 4'(l));
    end
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    orc_lp_hold_check #(.GROUP("g2_level"), .INDEX(l), .WIDTH(16 + NODE_W)) u_check (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (g2_level_en[l]),
      .value ({cand_q[l], occ_q[l], base_q[l]})
    );
  end

endmodule

// ============================================================================
// Store: build registers (G6)
// ============================================================================
// No build register is assigned in a cycle of bld_start, nor in B_IDLE.
// g6_store is the single gate over all of them.
module orc_lp_store_hold
  import orc_pkg::*;
(
  input logic                     clk,
  input logic                     rst_n,
  input logic                     bld_start,
  input logic                     st_idle,
  input logic                     st_fwait,
  input logic                     st_decide,
  input logic                     st_count,
  input logic                     st_child,
  input logic                     st_pmove,
  input logic [1:0]               wait_q,
  input logic [2:0]               cpipe_q,
  input logic [2:0]               d_r,
  input logic [2:0]               c_q,
  input logic                     moved_q,
  input logic [7:0][COUNT_W-1:0]  ccnt_q,
  input logic [7:0][COUNT_W-1:0]  nxt_q,
  input logic [CODE_W-1:0]        p_q,
  input logic [SLOT_W-1:0]        pw_slot_q,
  input logic [SLOT_W-1:0]        lo_q,
  input logic [COUNT_W-1:0]       cnt_q,
  input logic [4:0]               lvl_q,
  input logic                     isleaf_q
);

  localparam int CCNT_W  = 8 * COUNT_W;
  localparam int PERM_W  = CODE_W + SLOT_W;
  localparam int ENTRY_W = SLOT_W + COUNT_W + 5 + 1;

  logic g6_ccnt_en;
  logic g6_nxt_en;
  logic g6_perm_en;
  logic g6_entry_en;
  logic g6_store_en;

  assign g6_ccnt_en  = !bld_start && (st_decide || (st_count && cpipe_q[2]) || (st_pmove && (wait_q == 2'd0)));
  assign g6_nxt_en   = !bld_start && (st_child || (st_pmove && (wait_q == 2'd0)));
  assign g6_perm_en  = !bld_start && st_pmove && (wait_q == 2'd0) && ((d_r != c_q) || moved_q);
  assign g6_entry_en = !bld_start && st_fwait && (wait_q == 2'd0);
  assign g6_store_en = !st_idle;

  orc_lp_hold_check #(.GROUP("g6_ccnt"), .WIDTH(CCNT_W)) u_ccnt (
    .clk (clk), .rst_n (rst_n), .en (g6_ccnt_en), .value (ccnt_q)
  );
  orc_lp_hold_check #(.GROUP("g6_nxt"), .WIDTH(CCNT_W)) u_nxt (
    .clk (clk), .rst_n (rst_n), .en (g6_nxt_en), .value (nxt_q)
  );
  orc_lp_hold_check #(.GROUP("g6_perm"), .WIDTH(PERM_W)) u_perm (
    .clk (clk), .rst_n (rst_n), .en (g6_perm_en), .value ({p_q, pw_slot_q})
  );
  orc_lp_hold_check #(.GROUP("g6_entry"), .WIDTH(ENTRY_W)) u_entry (
    .clk (clk), .rst_n (rst_n), .en (g6_entry_en), .value ({lo_q, cnt_q, lvl_q, isleaf_q})
  );
  orc_lp_hold_check #(.GROUP("g6_store"), .WIDTH(2 * CCNT_W + PERM_W + ENTRY_W)) u_store (
    .clk (clk), .rst_n (rst_n), .en (g6_store_en),
    .value ({ccnt_q, nxt_q, p_q, pw_slot_q, lo_q, cnt_q, lvl_q, isleaf_q})
  );

endmodule

// ============================================================================
// Banks: leaf write data (G4) and read data (G5)
// ============================================================================
// The read data registers load the macro output at every edge, and the
// macro output changes only at the edge of a read, so a register's enable is
// the bank's read one edge late. The delay flops start at 1 out of reset:
// the first edge after a reset reloads the output that the reset cleared.
module orc_lp_arb_hold (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       st_lf_req,
  input logic [1:0]       lf_cl,
  input logic [1:0][59:0] lf_din_q,
  input logic [1:0]       nd_men_q,
  input logic [1:0]       nd_ren_q,
  input logic [1:0]       lf_men_q,
  input logic [1:0]       lf_ren_q,
  input logic [1:0][31:0] rd_nd_q,
  input logic [1:0][63:0] rd_lf_q
);

  logic [1:0] g4_leaf_din_en;
  logic [1:0] g5_node_rd_en;
  logic [1:0] g5_leaf_rd_en;
  logic [1:0] node_read_q;
  logic [1:0] leaf_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_read_q <= '1;
      leaf_read_q <= '1;
    end else begin
      node_read_q <= nd_men_q & nd_ren_q;
      leaf_read_q <= lf_men_q & lf_ren_q;
    end
  end

  assign g4_leaf_din_en = st_lf_req | lf_cl;
  assign g5_node_rd_en  = node_read_q;
  assign g5_leaf_rd_en  = leaf_read_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    orc_lp_hold_check #(.GROUP("g4_leaf_din"), .INDEX(b), .WIDTH(60)) u_leaf_din (
      .clk (clk), .rst_n (rst_n), .en (g4_leaf_din_en[b]), .value (lf_din_q[b])
    );
    orc_lp_hold_check #(.GROUP("g5_node_rd"), .INDEX(b), .WIDTH(32)) u_node_rd (
      .clk (clk), .rst_n (rst_n), .en (g5_node_rd_en[b]), .value (rd_nd_q[b])
    );
    orc_lp_hold_check #(.GROUP("g5_leaf_rd"), .INDEX(b), .WIDTH(64)) u_leaf_rd (
      .clk (clk), .rst_n (rst_n), .en (g5_leaf_rd_en[b]), .value (rd_lf_q[b])
    );
  end

endmodule

// ============================================================================
// Tile: result port registers (G7)
// ============================================================================
module orc_lp_tile_hold
  import orc_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              rec_valid,
  input logic [1:0]        res_kind_q,
  input logic [CODE_W-1:0] res_point_q,
  input logic [SLOT_W-1:0] res_slot_q
);

  logic g7_result_en;

  assign g7_result_en = rec_valid;

  orc_lp_hold_check #(.GROUP("g7_result"), .WIDTH(2 + CODE_W + SLOT_W)) u_result (
    .clk (clk), .rst_n (rst_n), .en (g7_result_en), .value ({res_kind_q, res_point_q, res_slot_q})
  );

endmodule

// ============================================================================
// Merge: result buffers (T1) and output (T2)
// ============================================================================
// Neither has a reset, so both are judged at every edge.
module orc_lp_merge_hold
  import orc_pkg::*;
#(
  parameter int ENTRY_W = 2 + CODE_W + SLOT_W,
  parameter int INDEX_W = $clog2(RESULT_DEPTH)
) (
  input logic               clk,
  input logic               rst_n,
  input logic [TILES-1:0]   res_valid,
  input logic [INDEX_W-1:0] write_index_q [TILES],
  input logic [ENTRY_W-1:0] entry_q [TILES][RESULT_DEPTH],
  input logic               out_load,
  input logic [1:0]         out_tile_q,
  input logic [ENTRY_W-1:0] out_entry_q
);

  logic [TILES-1:0][RESULT_DEPTH-1:0] t1_entry_en;
  logic                               t2_out_en;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < RESULT_DEPTH; i++) begin
        t1_entry_en[t][i] = res_valid[t] && (write_index_q[t] == INDEX_W'(i));
      end
    end
  end

  assign t2_out_en = out_load;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_entry
      orc_lp_hold_check #(.GROUP("t1_entry"), .INDEX(t), .LEVEL(i), .WIDTH(ENTRY_W), .RESET_FREE(1'b1)) u_check (
        .clk (clk), .rst_n (rst_n), .en (t1_entry_en[t][i]), .value (entry_q[t][i])
      );
    end
  end

  orc_lp_hold_check #(.GROUP("t2_out"), .WIDTH(2 + ENTRY_W), .RESET_FREE(1'b1)) u_out (
    .clk (clk), .rst_n (rst_n), .en (t2_out_en), .value ({out_tile_q, out_entry_q})
  );

endmodule

// ============================================================================
// Labeler: spare records and lb_data (T3)
// ============================================================================
module orc_lp_labeler_hold #(
  parameter int SPARE = 3
) (
  input logic        clk,
  input logic        rst_n,
  input logic        out_push,
  input logic [1:0]  spare_write_q,
  input logic [63:0] spare_q [SPARE],
  input logic        out_load,
  input logic [63:0] lb_data_q
);

  logic [SPARE-1:0] t3_spare_en;
  logic             t3_lb_data_en;

  always_comb begin
    for (int i = 0; i < SPARE; i++) begin
      t3_spare_en[i] = out_push && (spare_write_q == 2'(i));
    end
  end

  assign t3_lb_data_en = out_load;

  for (genvar i = 0; i < SPARE; i++) begin : g_spare
    orc_lp_hold_check #(.GROUP("t3_spare"), .INDEX(i), .WIDTH(64), .RESET_FREE(1'b1)) u_check (
      .clk (clk), .rst_n (rst_n), .en (t3_spare_en[i]), .value (spare_q[i])
    );
  end

  orc_lp_hold_check #(.GROUP("t3_lb_data"), .WIDTH(64), .RESET_FREE(1'b1)) u_lb_data (
    .clk (clk), .rst_n (rst_n), .en (t3_lb_data_en), .value (lb_data_q)
  );

endmodule

// ============================================================================
// Frontier: head buffer entries (T4)
// ============================================================================
module orc_lp_frontier_hold (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  write_slot,
  input logic        head_pop,
  input logic [59:0] buffer_entry_q [2]
);

  logic [1:0] t4_buffer_en;

  assign t4_buffer_en[0] = write_slot[0] || head_pop;
  assign t4_buffer_en[1] = write_slot[1];

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    orc_lp_hold_check #(.GROUP("t4_buffer"), .INDEX(i), .WIDTH(60), .RESET_FREE(1'b1)) u_check (
      .clk (clk), .rst_n (rst_n), .en (t4_buffer_en[i]), .value (buffer_entry_q[i])
    );
  end

endmodule

// ============================================================================
// Binds
// ============================================================================
bind orc_tile_scan orc_lp_scan_hold #(.CTX_W(CTX_W), .BQ_DEPTH(BQ_DEPTH)) u_lphold (
  .clk         (clk),
  .rst_n       (rst_n),
  .frame_start (frame_start),
  .f_push      (f_push),
  .f_wptr_q    (f_wptr_q),
  .f_kind_q    (f_kind_q),
  .f_point_q   (f_point_q),
  .f_slot_q    (f_slot_q),
  .bq_push     (bq_push),
  .bq_wptr_q   (bq_wptr_q),
  .bq_ctx_q    (bq_ctx_q),
  .bq_first_q  (bq_first_q),
  .bq_count_q  (bq_count_q),
  .bq_last_q   (bq_last_q)
);

bind orc_tile_context orc_lp_context_hold u_lphold (
  .clk     (clk),
  .rst_n   (rst_n),
  .st_desc (st_q == C_DESC),
  .pk_take (pk_take),
  .level_q (level_q),
  .cand_q  (cand_q),
  .occ_q   (occ_q),
  .base_q  (base_q)
);

bind orc_tile_store orc_lp_store_hold u_lphold (
  .clk       (clk),
  .rst_n     (rst_n),
  .bld_start (bld_start),
  .st_idle   (st_q == B_IDLE),
  .st_fwait  (st_q == B_FWAIT),
  .st_decide (st_q == B_DECIDE),
  .st_count  (st_q == B_COUNT),
  .st_child  (st_q == B_CHILD),
  .st_pmove  (st_q == B_PMOVE),
  .wait_q    (wait_q),
  .cpipe_q   (cpipe_q),
  .d_r       (d_r),
  .c_q       (c_q),
  .moved_q   (moved_q),
  .ccnt_q    (ccnt_q),
  .nxt_q     (nxt_q),
  .p_q       (p_q),
  .pw_slot_q (pw_slot_q),
  .lo_q      (lo_q),
  .cnt_q     (cnt_q),
  .lvl_q     (lvl_q),
  .isleaf_q  (isleaf_q)
);

bind orc_tile_arb orc_lp_arb_hold u_lphold (
  .clk       (clk),
  .rst_n     (rst_n),
  .st_lf_req (st_lf_req),
  .lf_cl     (lf_cl),
  .lf_din_q  (lf_din_q),
  .nd_men_q  (nd_men_q),
  .nd_ren_q  (nd_ren_q),
  .lf_men_q  (lf_men_q),
  .lf_ren_q  (lf_ren_q),
  .rd_nd_q   (rd_nd_q),
  .rd_lf_q   (rd_lf_q)
);

bind orc_tile orc_lp_tile_hold u_lphold (
  .clk         (clk),
  .rst_n       (rst_sync_n),
  .rec_valid   (rec_valid),
  .res_kind_q  (res_kind_q),
  .res_point_q (res_point_q),
  .res_slot_q  (res_slot_q)
);

bind orc_merge orc_lp_merge_hold u_lphold (
  .clk           (clk),
  .rst_n         (rst_n),
  .res_valid     (res_valid),
  .write_index_q (write_index_q),
  .entry_q       (entry_q),
  .out_load      (out_load),
  .out_tile_q    (out_tile_q),
  .out_entry_q   (out_entry_q)
);

bind orc_labeler orc_lp_labeler_hold #(.SPARE(SPARE)) u_lphold (
  .clk           (clk),
  .rst_n         (rst_n),
  .out_push      (out_push),
  .spare_write_q (spare_write_q),
  .spare_q       (spare_q),
  .out_load      (out_load),
  .lb_data_q     (lb_data_q)
);

bind orc_frontier orc_lp_frontier_hold u_lphold (
  .clk            (clk),
  .rst_n          (rst_n),
  .write_slot     (write_slot),
  .head_pop       (head_pop),
  .buffer_entry_q (buffer_entry_q)
);
