--- a/rtl/orc_tile_scan.sv
+++ b/rtl/orc_tile_scan.sv
@@ -1,182 +1,185 @@
 // ============================================================================
 // orc_tile_scan.sv : leaf scanner, claims, seeds, sweeps and result records
 // ============================================================================
 // The scanner issues one token a cycle into a fixed pipeline. A token that
 // reads a slot requests the slot's leaf bank; tokens without a read (done
 // records, the no-seed record) take no bank.
 //
 //   cycle c    issue (leaf bank request and grant)
 //   cycle c+1  address at the bank
 //   cycle c+2  macro output
 //   cycle c+2  the centre of the token's query is registered
 //   cycle c+3  leaf word registered (orc_tile_arb); distance stage 1: the
 //              low 10 bits of the three differences d = p - c, with their
 //              borrows, and the high 6 bits of p and c
 //   cycle c+4  distance stage 2: the high bits of each 17-bit d, and
 //              d > r or d < -r on any axis means out; beside that test, the
 //              squares of the low 10 bits of each d, taken with their sign,
 //              which for |d| <= r <= 511 are the squares of the 9-bit
 //              magnitudes
 //   cycle c+5  distance stage 3: sum of the squares against r^2
 //   cycle c+6  claim stage: claim, claim write request, result record
 //
 // Sources of tokens, one kind at a time by the top's flow control:
 // - Queries: the bucket queue holds the buckets that the descent found, in
 //   the order found, with an end marker behind the last bucket of each
 //   query; the points of a bucket are read one a cycle, and the marker
 //   becomes a done token.
 // - Sweep: slots 0 to count-1 in order, then a done token.
 // - Seed: slots from the seed pointer on, one a cycle; the first unclaimed
-//   one is claimed with the seed label and returned, later seed tokens are
-//   dropped; a no-seed token behind the last slot returns the no-seed record
-//   if no seed was found.
+//   one is claimed with the seed label and returned, and in that cycle the
+//   seed and no-seed tokens behind it, issued by the same search, leave the
+//   pipeline, so that a seed operation sent at once after the seed record
+//   starts on a pipeline that holds none of the earlier search; a no-seed
+//   token behind the last slot returns the no-seed record if no seed was
+//   found.
 //
 // Claim: a point in the radius and not claimed in the word read is claimed
 // unless a claim of the same slot was decided in one of the last
 // CLAIM_WINDOW cycles. A claim decided in cycle d is written at the macro
 // edge at the end of d+1 (claim writes always get their bank); a read issued
 // in cycle r reads at the end of r+1 and reaches the claim stage in r+6. The
 // read sees every claim decided before r, and a claim decided in r itself
 // took the bank that the read needed; the window of six covers r to r+5.
 //
 // Results: an 8-entry record FIFO; a token is issued only while the FIFO has
 // room for it and every token in flight. A record leaves while the tile holds
 // a credit (RESULT_DEPTH at the frame start and at reset, one more for each
 // res_credit pulse).
 
 module orc_tile_scan
   import orc_pkg::*;
 #(
   parameter int NCTX     = QUERY_CONTEXTS,
   parameter int CTX_W    = 3,
   parameter int BQ_DEPTH = 8,
   parameter int BQ_W     = 4
 ) (
   input  logic                          clk,
   input  logic                          rst_n,
 
   input  logic                          frame_start,
   input  logic                          op_seed,
   input  logic                          op_sweep,
   input  logic [LABEL_W-1:0]            op_label,
   input  logic [COUNT_W-1:0]            count,
   input  logic [RADIUS_W-1:0]           radius,
   input  logic [RSQ_W-1:0]              radius_sq,
 
   // bucket queue pushes from the descent
   input  logic [1:0]                    bq_push,
   input  logic [1:0][CTX_W-1:0]         bq_ctx,
   input  logic [1:0][SLOT_W-1:0]        bq_first,
   input  logic [1:0][COUNT_W-1:0]       bq_count,
   input  logic [1:0]                    bq_last,
   output logic [BQ_W-1:0]               bq_used,
 
   // contexts
   input  logic [NCTX-1:0][CODE_W-1:0]   c_centre,
   input  logic [NCTX-1:0][LABEL_W-1:0]  c_label,
   output logic [NCTX-1:0]               c_done,
 
   // leaf banks
   output logic                          sc_req,
   output logic [SLOT_W-1:0]             sc_slot,
   input  logic                          sc_gnt,
   output logic                          cl_req,
   output logic                          cl_hold,
   output logic [SLOT_W-1:0]             cl_slot,
   output logic [LABEL_W-1:0]            cl_label,
   input  logic [1:0][63:0]              rd_lf_q,
 
   // result records
   input  logic                          res_credit,
   output logic                          rec_valid,
   output logic [1:0]                    rec_kind,
   output logic [CODE_W-1:0]             rec_point,
   output logic [SLOT_W-1:0]             rec_slot
 );
 
   localparam int FIFO_DEPTH   = 8;
   localparam int CLAIM_WINDOW = 6;
   localparam int CREDIT_W     = 4;
 
   typedef enum logic [2:0] {
     TK_PT,
     TK_QDONE,
     TK_SWP,
     TK_SWDONE,
     TK_SEED,
     TK_NOSEED
   } tkind_t;
 
   // ------------------------------------------------------------------
   // Bucket queue: two pushes a cycle, one head
   // ------------------------------------------------------------------
   localparam int BQP_W = $clog2(BQ_DEPTH);
 
   logic [BQ_DEPTH-1:0][CTX_W-1:0]   bq_ctx_q;
   logic [BQ_DEPTH-1:0][SLOT_W-1:0]  bq_first_q;
   logic [BQ_DEPTH-1:0][COUNT_W-1:0] bq_count_q;
   logic [BQ_DEPTH-1:0]              bq_last_q;
   logic [BQP_W-1:0]                 bq_wptr_q;
   logic [BQP_W-1:0]                 bq_rptr_q;
   logic [BQ_W-1:0]                  bq_used_q;
   logic                             bq_pop;
 
   logic [CTX_W-1:0]                 hd_ctx;
   logic [SLOT_W-1:0]                hd_first;
   logic [COUNT_W-1:0]               hd_count;
   logic                             hd_last;
   logic                             hd_valid;
   logic [COUNT_W-1:0]               hoff_q;
 
   assign hd_ctx = bq_ctx_q[bq_rptr_q];
   assign hd_first = bq_first_q[bq_rptr_q];
   assign hd_count = bq_count_q[bq_rptr_q];
   assign hd_last = bq_last_q[bq_rptr_q];
   assign hd_valid = (bq_used_q != '0);
   assign bq_used = bq_used_q;
 
   // ------------------------------------------------------------------
   // Pipeline registers
   // ------------------------------------------------------------------
   localparam int NST = 6;
 
   logic [NST:1]                     tv_q;
   tkind_t                           tk_q [NST:1];
   logic [CTX_W-1:0]                 tctx_q [NST:1];
   logic [SLOT_W-1:0]                tslot_q [NST:1];
 
   logic [CODE_W-1:0]                t4_code_q;
   logic                             t4_claimed_q;
   logic                             t4_expanded_q;
   logic [2:0][9:0]                  t4_dl_q;
   logic [2:0]                       t4_borrow_q;
   logic [2:0][5:0]                  t4_ph_q;
   logic [2:0][5:0]                  t4_ch_q;
   logic [CODE_W-1:0]                t5_code_q;
   logic                             t5_claimed_q;
   logic                             t5_expanded_q;
   logic [2:0][17:0]                 t5_sq_q;
   logic                             t5_out_q;
   logic [CODE_W-1:0]                t6_code_q;
   logic                             t6_claimed_q;
   logic                             t6_expanded_q;
   logic                             t6_in_q;
 
   // ------------------------------------------------------------------
   // Modes
   // ------------------------------------------------------------------
   logic [COUNT_W-1:0]               cnt_q;
   logic                             sw_act_q;
   logic [COUNT_W-1:0]               sw_ptr_q;
   logic                             sd_iss_q;
   logic                             sd_act_q;
   logic [COUNT_W-1:0]               sd_iptr_q;
   logic [COUNT_W-1:0]               seed_ptr_q;
   logic [LABEL_W-1:0]               sd_label_q;
 
   // ------------------------------------------------------------------
   // Record FIFO and credits
   // ------------------------------------------------------------------
   localparam int FP_W = $clog2(FIFO_DEPTH);
 
   logic [FIFO_DEPTH-1:0][1:0]         f_kind_q;
@@ -219,423 +222,437 @@
     sc_req = 1'b0;
     sc_slot = '0;
     iss_v = 1'b0;
     iss_k = TK_PT;
     iss_ctx = '0;
     iss_slot = '0;
     bq_pop = 1'b0;
     if (room) begin
       if (hd_valid) begin
         iss_ctx = hd_ctx;
         if (hd_done) begin
           iss_v = 1'b1;
           iss_k = TK_QDONE;
           bq_pop = 1'b1;
         end else begin
           sc_req = 1'b1;
           sc_slot = hd_slot;
           iss_v = sc_gnt;
           iss_k = TK_PT;
           iss_slot = hd_slot;
           bq_pop = sc_gnt && hd_final;
         end
       end else if (sw_act_q) begin
         if (sw_ptr_q == cnt_q) begin
           iss_v = 1'b1;
           iss_k = TK_SWDONE;
         end else begin
           sc_req = 1'b1;
           sc_slot = sw_ptr_q[SLOT_W-1:0];
           iss_v = sc_gnt;
           iss_k = TK_SWP;
           iss_slot = sw_ptr_q[SLOT_W-1:0];
         end
       end else if (sd_iss_q) begin
         if (sd_iptr_q == cnt_q) begin
           iss_v = 1'b1;
           iss_k = TK_NOSEED;
         end else begin
           sc_req = 1'b1;
           sc_slot = sd_iptr_q[SLOT_W-1:0];
           iss_v = sc_gnt;
           iss_k = TK_SEED;
           iss_slot = sd_iptr_q[SLOT_W-1:0];
         end
       end
     end
   end
 
   // ------------------------------------------------------------------
   // Distance stage 1 (cycle c+3): differences and magnitudes
   // ------------------------------------------------------------------
   function automatic logic [2:0][15:0] axes(input logic [CODE_W-1:0] code);
     logic [2:0][15:0] u;
     for (int i = 0; i < 16; i++) begin
       u[0][i] = code[3 * i];
       u[1][i] = code[3 * i + 1];
       u[2][i] = code[3 * i + 2];
     end
     return u;
   endfunction
 
   logic [63:0]                      d1_word;
   logic [2:0][15:0]                 d1_p;
   logic [2:0][15:0]                 d1_c;
   logic [2:0][9:0]                  d1_dl;
   logic [2:0]                       d1_borrow;
 
   assign d1_word = rd_lf_q[tslot_q[3][0]];
   assign d1_p = axes(d1_word[CODE_W-1:0]);
   // the centre of the token's query, selected a stage ahead (a context's
   // centre holds while its query is in flight)
   logic [CODE_W-1:0]                t2_centre;
   logic [CODE_W-1:0]                t3_centre_q;
 
   always_comb begin
     t2_centre = '0;
     for (int i = 0; i < NCTX; i++) begin
       if (tctx_q[2] == CTX_W'(i)) begin
         t2_centre = c_centre[i];
       end
     end
   end
 
   assign d1_c = axes(t3_centre_q);
 
   always_comb begin
     for (int a = 0; a < 3; a++) begin
       logic [10:0] low;
       low = {1'b0, d1_p[a][9:0]} - {1'b0, d1_c[a][9:0]};
       d1_dl[a] = low[9:0];
       d1_borrow[a] = low[10];
     end
   end
 
   // ------------------------------------------------------------------
   // Distance stage 2 (cycle c+4): out test and squares
   // ------------------------------------------------------------------
   logic [2:0][17:0]                 d2_sq;
   logic [2:0][19:0]                 d2_prod;
   logic                             d2_out;
   logic signed [16:0]               d2_r;
 
   assign d2_r = $signed({8'd0, radius});
 
   always_comb begin
     d2_out = 1'b0;
     for (int a = 0; a < 3; a++) begin
       logic signed [9:0]  d10;
       logic [6:0]         high;
       logic signed [16:0] d17;
       d10 = $signed(t4_dl_q[a]);
       d2_prod[a] = d10 * d10;
       d2_sq[a] = d2_prod[a][17:0];
       high = {1'b0, t4_ph_q[a]} - {1'b0, t4_ch_q[a]} - {6'd0, t4_borrow_q[a]};
       d17 = $signed({high, t4_dl_q[a]});
       if ((d17 > d2_r) || (d17 < -d2_r)) begin
         d2_out = 1'b1;
       end
     end
   end
 
   // ------------------------------------------------------------------
   // Distance stage 3 (cycle c+5): sum of the squares against r^2
   // ------------------------------------------------------------------
   logic [19:0]                      d3_sum;
   logic                             d3_in;
 
   assign d3_sum = {2'd0, t5_sq_q[0]} + {2'd0, t5_sq_q[1]} + {2'd0, t5_sq_q[2]};
   assign d3_in = !t5_out_q && (d3_sum <= {2'd0, radius_sq});
 
   // ------------------------------------------------------------------
   // Claim stage (cycle c+5)
   // ------------------------------------------------------------------
   logic [CLAIM_WINDOW-1:0]              win_v_q;
   logic [CLAIM_WINDOW-1:0][SLOT_W-1:0]  win_slot_q;
   logic                                 win_hit;
   logic                                 claim;
   logic                                 seed_hit;
 
   always_comb begin
     win_hit = 1'b0;
     for (int k = 0; k < CLAIM_WINDOW; k++) begin
       if (win_v_q[k] && (win_slot_q[k] == tslot_q[NST])) begin
         win_hit = 1'b1;
       end
     end
   end
 
   assign seed_hit = tv_q[NST] && (tk_q[NST] == TK_SEED) && sd_act_q && !t6_claimed_q;
 
+  // tokens that a seed hit drops: TK_SEED and TK_NOSEED, the only kinds
+  // whose code has bit 2 set, at issue and in stages 1 to NST-1
+  logic [NST-1:0]                       sd_drop;
+
+  always_comb begin
+    logic [2:0] k;
+    k = iss_k;
+    sd_drop[0] = seed_hit && k[2];
+    for (int s = 1; s < NST; s++) begin
+      k = tk_q[s];
+      sd_drop[s] = seed_hit && k[2];
+    end
+  end
+
   always_comb begin
     claim = 1'b0;
     f_push = 1'b0;
     f_push_kind = RES_POINT;
     c_done = '0;
     cl_label = '0;
     for (int i = 0; i < NCTX; i++) begin
       if (tctx_q[NST] == CTX_W'(i)) begin
         cl_label = c_label[i];
       end
     end
     if (tv_q[NST]) begin
       case (tk_q[NST])
         TK_PT: begin
           claim = t6_in_q && !t6_claimed_q && !win_hit;
           f_push = claim;
         end
         TK_QDONE: begin
           f_push = 1'b1;
           f_push_kind = RES_DONE;
           for (int i = 0; i < NCTX; i++) begin
             if (tctx_q[NST] == CTX_W'(i)) begin
               c_done[i] = 1'b1;
             end
           end
         end
         TK_SWP: begin
           f_push = t6_claimed_q && !t6_expanded_q;
         end
         TK_SWDONE: begin
           f_push = 1'b1;
           f_push_kind = RES_DONE;
         end
         TK_SEED: begin
           claim = seed_hit;
           f_push = seed_hit;
           f_push_kind = RES_SEED;
           cl_label = sd_label_q;
         end
         TK_NOSEED: begin
           f_push = sd_act_q;
           f_push_kind = RES_NOSEED;
         end
         default: begin
         end
       endcase
     end
   end
 
   assign cl_req = claim;
   // a claim may come at the claim stage: from registers alone, so that the
   // scanner's own read of that bank can wait on it without the window compare
   assign cl_hold = tv_q[NST] && (((tk_q[NST] == TK_PT) && t6_in_q) || (tk_q[NST] == TK_SEED)) && !t6_claimed_q;
   assign cl_slot = tslot_q[NST];
 
   // point and slot of a record: none for done and no-seed records
   logic [CODE_W-1:0]                rec_code;
   logic [SLOT_W-1:0]                rec_slot_in;
   logic                             rec_has_point;
 
   assign rec_has_point = (f_push_kind == RES_POINT) || (f_push_kind == RES_SEED);
   assign rec_code = rec_has_point ? t6_code_q : '0;
   assign rec_slot_in = rec_has_point ? tslot_q[NST] : '0;
 
   // ------------------------------------------------------------------
   // Records out
   // ------------------------------------------------------------------
   assign f_pop = (f_used_q != '0) && (credit_q != '0);
   assign rec_valid = f_pop;
   assign rec_kind = f_kind_q[f_rptr_q];
   assign rec_point = f_point_q[f_rptr_q];
   assign rec_slot = f_slot_q[f_rptr_q];
 
   // ------------------------------------------------------------------
   // State
   // ------------------------------------------------------------------
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bq_ctx_q <= '0;
       bq_first_q <= '0;
       bq_count_q <= '0;
       bq_last_q <= '0;
       bq_wptr_q <= '0;
       bq_rptr_q <= '0;
       bq_used_q <= '0;
       hoff_q <= '0;
       tv_q <= '0;
       for (int s = 1; s <= NST; s++) begin
         tk_q[s] <= TK_PT;
         tctx_q[s] <= '0;
         tslot_q[s] <= '0;
       end
       t3_centre_q <= '0;
       t4_code_q <= '0;
       t4_claimed_q <= 1'b0;
       t4_expanded_q <= 1'b0;
       t4_dl_q <= '0;
       t4_borrow_q <= '0;
       t4_ph_q <= '0;
       t4_ch_q <= '0;
       t5_code_q <= '0;
       t5_claimed_q <= 1'b0;
       t5_expanded_q <= 1'b0;
       t5_sq_q <= '0;
       t5_out_q <= 1'b0;
       t6_code_q <= '0;
       t6_claimed_q <= 1'b0;
       t6_expanded_q <= 1'b0;
       t6_in_q <= 1'b0;
       cnt_q <= '0;
       sw_act_q <= 1'b0;
       sw_ptr_q <= '0;
       sd_iss_q <= 1'b0;
       sd_act_q <= 1'b0;
       sd_iptr_q <= '0;
       seed_ptr_q <= '0;
       sd_label_q <= '0;
       win_v_q <= '0;
       win_slot_q <= '0;
       f_kind_q <= '0;
       f_point_q <= '0;
       f_slot_q <= '0;
       f_wptr_q <= '0;
       f_rptr_q <= '0;
       f_used_q <= '0;
       credit_q <= CREDIT_W'(RESULT_DEPTH);
     end else begin
       // bucket queue
       begin
         logic [BQP_W-1:0] wp;
         logic [BQ_W-1:0]  used;
         wp = bq_wptr_q;
         used = bq_used_q;
         for (int b = 0; b < 2; b++) begin
           if (bq_push[b]) begin
             bq_ctx_q[wp] <= bq_ctx[b];
             bq_first_q[wp] <= bq_first[b];
             bq_count_q[wp] <= bq_count[b];
             bq_last_q[wp] <= bq_last[b];
             wp = wp + BQP_W'(1);
             used = used + BQ_W'(1);
           end
         end
         if (bq_pop) begin
           bq_rptr_q <= bq_rptr_q + BQP_W'(1);
           used = used - BQ_W'(1);
         end
         bq_wptr_q <= wp;
         bq_used_q <= used;
       end
       if (bq_pop) begin
         hoff_q <= '0;
       end else if (iss_v && (iss_k == TK_PT)) begin
         hoff_q <= hoff_q + COUNT_W'(1);
       end
 
       // pipeline
-      tv_q[1] <= iss_v;
+      tv_q[1] <= iss_v && !sd_drop[0];
       tk_q[1] <= iss_k;
       tctx_q[1] <= iss_ctx;
       tslot_q[1] <= iss_slot;
       for (int s = 2; s <= NST; s++) begin
-        tv_q[s] <= tv_q[s-1];
+        tv_q[s] <= tv_q[s-1] && !sd_drop[s-1];
         tk_q[s] <= tk_q[s-1];
         tctx_q[s] <= tctx_q[s-1];
         tslot_q[s] <= tslot_q[s-1];
       end
       // data stages load every cycle; the token tags say what is valid
       t3_centre_q <= t2_centre;
       t4_code_q <= d1_word[CODE_W-1:0];
       t4_claimed_q <= d1_word[SLOT_CLAIMED];
       t4_expanded_q <= d1_word[SLOT_EXPANDED];
       t4_dl_q <= d1_dl;
       t4_borrow_q <= d1_borrow;
       for (int a = 0; a < 3; a++) begin
         t4_ph_q[a] <= d1_p[a][15:10];
         t4_ch_q[a] <= d1_c[a][15:10];
       end
       t5_code_q <= t4_code_q;
       t5_claimed_q <= t4_claimed_q;
       t5_expanded_q <= t4_expanded_q;
       t5_sq_q <= d2_sq;
       t5_out_q <= d2_out;
       t6_code_q <= t5_code_q;
       t6_claimed_q <= t5_claimed_q;
       t6_expanded_q <= t5_expanded_q;
       t6_in_q <= d3_in;
 
       // claim window
       win_v_q <= {win_v_q[CLAIM_WINDOW-2:0], claim};
       win_slot_q <= {win_slot_q[CLAIM_WINDOW-2:0], tslot_q[NST]};
 
       // a copy of the point count (it holds from the build on)
       cnt_q <= count;
 
       // sweep
       if (op_sweep) begin
         sw_act_q <= 1'b1;
         sw_ptr_q <= '0;
       end else if (sw_act_q && iss_v) begin
         if (iss_k == TK_SWDONE) begin
           sw_act_q <= 1'b0;
         end else begin
           sw_ptr_q <= sw_ptr_q + COUNT_W'(1);
         end
       end
 
       // seed
       if (frame_start) begin
         seed_ptr_q <= '0;
         sd_iss_q <= 1'b0;
         sd_act_q <= 1'b0;
       end else if (op_seed) begin
         sd_iss_q <= 1'b1;
         sd_act_q <= 1'b1;
         sd_iptr_q <= seed_ptr_q;
         sd_label_q <= op_label;
       end else begin
         if (sd_iss_q && iss_v) begin
           if (iss_k == TK_NOSEED) begin
             sd_iss_q <= 1'b0;
           end else begin
             sd_iptr_q <= sd_iptr_q + COUNT_W'(1);
           end
         end
         if (tv_q[NST] && sd_act_q) begin
           if (tk_q[NST] == TK_SEED) begin
             seed_ptr_q <= {1'b0, tslot_q[NST]} + COUNT_W'(1);
             if (seed_hit) begin
               sd_act_q <= 1'b0;
               sd_iss_q <= 1'b0;
             end
           end else if (tk_q[NST] == TK_NOSEED) begin
             sd_act_q <= 1'b0;
           end
         end
       end
 
       // record FIFO and credits
       if (frame_start) begin
         f_wptr_q <= '0;
         f_rptr_q <= '0;
         f_used_q <= '0;
         credit_q <= CREDIT_W'(RESULT_DEPTH);
       end else begin
         if (f_push) begin
           f_kind_q[f_wptr_q] <= f_push_kind;
           f_point_q[f_wptr_q] <= rec_code;
           f_slot_q[f_wptr_q] <= rec_slot_in;
           f_wptr_q <= f_wptr_q + FP_W'(1);
         end
         if (f_pop) begin
           f_rptr_q <= f_rptr_q + FP_W'(1);
         end
         f_used_q <= f_used_q + (FP_W + 1)'(f_push) - (FP_W + 1)'(f_pop);
         credit_q <= credit_q + CREDIT_W'(res_credit) - CREDIT_W'(f_pop);
       end
     end
   end
 
   // ------------------------------------------------------------------
   // Checks
   // ------------------------------------------------------------------
   // bits 19:18 of a product matter only when |d| > 511, which is out
   logic                             unused_ok;
   assign unused_ok = ^{d2_prod[0][19:18], d2_prod[1][19:18], d2_prod[2][19:18]};
 
   a_fifo_room : assert property (@(posedge clk) disable iff (!rst_n) f_push |-> (f_used_q != (FP_W + 1)'(FIFO_DEPTH)) || f_pop);
   a_bq_room : assert property (@(posedge clk) disable iff (!rst_n) ({1'b0, bq_used_q} + (BQ_W + 1)'(bq_push[0]) + (BQ_W + 1)'(bq_push[1])) <= (BQ_W + 1)'(BQ_DEPTH));
   a_credit_max : assert property (@(posedge clk) disable iff (!rst_n) credit_q <= CREDIT_W'(RESULT_DEPTH));
   a_one_mode : assert property (@(posedge clk) disable iff (!rst_n) $onehot0({hd_valid, sw_act_q, sd_iss_q}));
 
 endmodule
