// ============================================================================
// orc_tile_descend.sv : descent pipeline shared by the query contexts
// ============================================================================
// One node read a cycle on each node bank, with an overlap-and-pick unit for
// each bank. A context requests the bank of its next entry (entry i lies in
// bank i[0]); contexts that want one bank in the same cycle are served
// round-robin. Per level (the plan's Table 4):
//
//   cycle 3  request and grant (the context waits for the slot of its bank)
//   cycle 0  the entry's address is registered at the node bank
//   cycle 1  the node word is registered at the macro edge
//   cycle 2  overlap test of the eight child cells with the box, pick of the
//            lowest occupied overlapping child and its rank (the number of
//            occupied children before it; its entry is the first child plus
//            the rank, added by the context in cycle 3); the occupied
//            overlapping children go onto the context's stack, where the
//            ones after the picked child are still to visit
//
// A child cell of level L+1 with origin o and size s = 2^(15-L) overlaps the
// box when o <= hi and o + s - 1 >= lo on every axis; each context keeps the
// overlap mask of the children of its node in flight (orc_tile_context), so
// the pick unit only takes it by the context of the word.
//
// A leaf word with points goes to the scanner's bucket queue; so does an end
// marker (the last flag) when the descent of the context ends with this
// node, on a leaf or with no child to visit. A read is granted only while the
// bucket queue has room for every read in flight.

module orc_tile_descend
  import orc_pkg::*;
#(
  parameter int NCTX     = QUERY_CONTEXTS,
  parameter int CTX_W    = 3,
  parameter int BQ_DEPTH = 8,
  parameter int BQ_W     = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // contexts
  input  logic [NCTX-1:0]               c_req,
  input  logic [NCTX-1:0][NODE_W-1:0]   c_entry,
  output logic [NCTX-1:0]               c_gnt,
  output logic [NCTX-1:0]               c_blocked,
  input  logic [NCTX-1:0][7:0]          c_overlap,
  input  logic [NCTX-1:0]               c_pop_valid,

  // pick results, per context
  output logic [NCTX-1:0]               pk_take,
  output logic [NCTX-1:0]               pk_child,
  output logic [NCTX-1:0][2:0]          pk_c,
  output logic [NCTX-1:0][2:0]          pk_rank,
  output logic [NCTX-1:0][7:0]          pk_cand,
  output logic [NCTX-1:0][7:0]          pk_occ,
  output logic [NCTX-1:0][NODE_W-1:0]   pk_base,

  // node bank reads
  output logic [1:0]                    nd_req,
  output logic [1:0][8:0]               nd_addr,
  input  logic [1:0][31:0]              rd_nd_q,

  // bucket queue
  input  logic [BQ_W-1:0]               bq_used,
  output logic [1:0]                    bq_push,
  output logic [1:0][CTX_W-1:0]         bq_ctx,
  output logic [1:0][SLOT_W-1:0]        bq_first,
  output logic [1:0][COUNT_W-1:0]       bq_count,
  output logic [1:0]                    bq_last
);

  // ------------------------------------------------------------------
  // Issue: round-robin per bank, held back while the bucket queue could
  // not take a result of every read in flight and of this cycle's reads
  // ------------------------------------------------------------------
  logic [1:0][CTX_W-1:0]    rr_q;
  logic [1:0]               s1_v_q;
  logic [1:0]               s2_v_q;
  logic [1:0]               s3_v_q;
  logic [1:0][CTX_W-1:0]    s1_ctx_q;
  logic [1:0][CTX_W-1:0]    s2_ctx_q;
  logic [1:0][CTX_W-1:0]    s3_ctx_q;

  logic [3:0]               inflight;
  logic                     room;
  logic [1:0][NCTX-1:0]     want;
  logic [1:0]               any;
  logic [1:0][CTX_W-1:0]    pick;
  logic [1:0]               after;
  logic [1:0][CTX_W-1:0]    pick_after;

  always_comb begin
    inflight = '0;
    for (int b = 0; b < 2; b++) begin
      inflight = inflight + {3'd0, s1_v_q[b]} + {3'd0, s2_v_q[b]} + {3'd0, s3_v_q[b]};
    end
    room = ({1'b0, bq_used} + (BQ_W + 1)'(inflight) + (BQ_W + 1)'(2)) <= (BQ_W + 1)'(BQ_DEPTH);
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < NCTX; i++) begin
        want[b][i] = c_req[i] && (c_entry[i][0] == b[0]);
      end
      // the first requester after the last one granted, else the first
      any[b] = (want[b] != '0);
      pick[b] = '0;
      after[b] = 1'b0;
      pick_after[b] = '0;
      for (int i = NCTX - 1; i >= 0; i--) begin
        if (want[b][i]) begin
          pick[b] = CTX_W'(i);
        end
      end
      for (int i = NCTX - 1; i >= 0; i--) begin
        if (want[b][i] && (CTX_W'(i) > rr_q[b])) begin
          after[b] = 1'b1;
          pick_after[b] = CTX_W'(i);
        end
      end
      if (after[b]) begin
        pick[b] = pick_after[b];
      end
    end
  end

  always_comb begin
    c_gnt = '0;
    c_blocked = '0;
    for (int i = 0; i < NCTX; i++) begin
      for (int b = 0; b < 2; b++) begin
        if (room && any[b] && (pick[b] == CTX_W'(i))) begin
          c_gnt[i] = 1'b1;
        end
      end
      for (int j = 0; j < NCTX; j++) begin
        if ((j != i) && c_req[j] && (c_entry[j][0] == c_entry[i][0])) begin
          c_blocked[i] = 1'b1;
        end
      end
      if (!room) begin
        c_blocked[i] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      nd_req[b] = room && any[b];
      nd_addr[b] = '0;
      for (int i = 0; i < NCTX; i++) begin
        if (pick[b] == CTX_W'(i)) begin
          nd_addr[b] = c_entry[i][NODE_W-1:1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_q <= '0;
      s1_v_q <= '0;
      s2_v_q <= '0;
      s3_v_q <= '0;
      s1_ctx_q <= '0;
      s2_ctx_q <= '0;
      s3_ctx_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (nd_req[b]) begin
          rr_q[b] <= pick[b];
        end
        s1_v_q[b] <= nd_req[b];
        s1_ctx_q[b] <= pick[b];
        s2_v_q[b] <= s1_v_q[b];
        s2_ctx_q[b] <= s1_ctx_q[b];
        s3_v_q[b] <= s2_v_q[b];
        s3_ctx_q[b] <= s2_ctx_q[b];
      end
    end
  end

  // ------------------------------------------------------------------
  // Overlap and pick, one unit per bank
  // ------------------------------------------------------------------
  logic [1:0]               b_leaf;
  logic [1:0][SLOT_W-1:0]   b_first;
  logic [1:0][COUNT_W-1:0]  b_cnt;
  logic [1:0][7:0]          b_occ;
  logic [1:0][NODE_W-1:0]   b_base;
  logic [1:0][7:0]          b_cand;
  logic [1:0]               b_child;
  logic [1:0][2:0]          b_c;
  logic [1:0][2:0]          b_rank;
  logic [1:0]               b_popv;

  for (genvar b = 0; b < 2; b++) begin : g_pick
    logic [31:0]          w;
    logic [7:0]           ovl;
    logic [7:0][2:0]      crank;

    assign w = rd_nd_q[b];

    // the overlap mask of the children and the pop flag of the word's context
    always_comb begin
      ovl = '0;
      b_popv[b] = 1'b0;
      for (int i = 0; i < NCTX; i++) begin
        if (s3_ctx_q[b] == CTX_W'(i)) begin
          ovl = c_overlap[i];
          b_popv[b] = c_pop_valid[i];
        end
      end
    end

    assign b_leaf[b] = w[NODE_LEAF];
    assign b_first[b] = w[SLOT_W-1:0];
    assign b_cnt[b] = w[NODE_COUNT_LSB +: COUNT_W];
    assign b_occ[b] = w[7:0];
    assign b_base[b] = w[NODE_CHILD_LSB +: NODE_W];
    assign b_cand[b] = b_leaf[b] ? 8'd0 : (b_occ[b] & ovl);
    assign b_child[b] = (b_cand[b] != 8'd0);

    // rank of every child among the occupied ones: its entry is the first
    // child plus its rank, which the context adds in the next cycle
    always_comb begin
      for (int c = 0; c < 8; c++) begin
        crank[c] = '0;
        for (int d = 0; d < c; d++) begin
          crank[c] = crank[c] + {2'd0, b_occ[b][d]};
        end
      end
    end

    always_comb begin
      b_c[b] = '0;
      for (int c = 7; c >= 0; c--) begin
        if (b_cand[b][c]) begin
          b_c[b] = 3'(c);
        end
      end
      b_rank[b] = crank[b_c[b]];
    end
  end

  // ------------------------------------------------------------------
  // Results to the contexts
  // ------------------------------------------------------------------
  always_comb begin
    pk_take = '0;
    pk_child = '0;
    pk_c = '0;
    pk_rank = '0;
    pk_cand = '0;
    pk_occ = '0;
    pk_base = '0;
    for (int i = 0; i < NCTX; i++) begin
      for (int b = 0; b < 2; b++) begin
        if (s3_v_q[b] && (s3_ctx_q[b] == CTX_W'(i))) begin
          pk_take[i] = 1'b1;
          pk_child[i] = b_child[b];
          pk_c[i] = b_c[b];
          pk_rank[i] = b_rank[b];
          pk_cand[i] = b_cand[b];
          pk_occ[i] = b_occ[b];
          pk_base[i] = b_base[b];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Buckets and end markers to the scanner
  // ------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic ends;
      ends = !b_child[b] && !b_popv[b];
      bq_push[b] = s3_v_q[b] && ((b_leaf[b] && (b_cnt[b] != '0)) || ends);
      bq_ctx[b] = s3_ctx_q[b];
      bq_first[b] = b_leaf[b] ? b_first[b] : '0;
      bq_count[b] = b_leaf[b] ? b_cnt[b] : '0;
      bq_last[b] = ends;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  // One context has at most one read in flight.
  a_one_in_flight : assert property (@(posedge clk) disable iff (!rst_n) !(s3_v_q[0] && s3_v_q[1] && (s3_ctx_q[0] == s3_ctx_q[1])));

endmodule
