--- a/rtl/orc_tile.sv
+++ b/rtl/orc_tile.sv
@@ -195,6 +195,7 @@
       .clk         (clk),
       .rst_n       (rst_sync_n),
       .scan_en     (scan_en),
+      .frame_start (bld_start_q),
       .accept      (c_accept[i]),
       .q_point     (qry_point_q),
       .q_label     (qry_label_q),
@@ -284,6 +285,7 @@
   ) u_descend (
     .clk         (clk),
     .rst_n       (rst_sync_n),
+    .frame_start (bld_start_q),
     .c_req       (c_ds_req),
     .c_entry     (c_ds_entry),
     .c_gnt       (c_ds_gnt),
@@ -446,7 +448,15 @@
   // ------------------------------------------------------------------
   // Checks
   // ------------------------------------------------------------------
-  // The top sends a query only when a context is free.
-  a_query_context : assert property (@(posedge clk) disable iff (!rst_sync_n) op_query |-> !(&c_busy));
+  // The top sends a query only when a context is free. A query sent with
+  // bld_start is dropped by the frame start and may find both busy.
+  a_query_context : assert property (@(posedge clk) disable iff (!rst_sync_n)
+    (op_query && !bld_start_q) |-> !(&c_busy));
+  // The store unit and the others never want a leaf bank in the same cycle,
+  // except in a frame start that aborts an operation. The store's write of
+  // slot 0 then takes the bank (orc_tile_arb), and the other accesses belong
+  // to the aborted operation, whose state is cleared at the end of the cycle.
+  a_leaf_exclusive : assert property (@(posedge clk) disable iff (!rst_sync_n)
+    !bld_start_q |-> !(|st_lf_req && (cl_req || cl_hold || (|c_fl_req) || sc_req)));
 
 endmodule
--- a/rtl/orc_tile_arb.sv
+++ b/rtl/orc_tile_arb.sv
@@ -16,8 +16,8 @@
 // flight. Leaf banks: the store unit (store and build), then claim writes,
 // then expanded-flag writes of the contexts, then the scanner's reads. The
 // store unit works only while no query, seed or sweep is in flight (the
-// top's flow control), so the others' grants do not look at it; a check
-// below holds the two apart.
+// top's flow control), so the others' grants do not look at it; a check in
+// orc_tile holds the two apart outside a frame start.
 // Claim writes are therefore never held back in functional operation, which
 // the scanner's forwarding window relies on. Flag writes and scanner reads
 // give way to a possible claim (cl_hold, known from registers a cycle
@@ -278,8 +278,6 @@
   a_claim_hold : assert property (@(posedge clk) disable iff (!rst_n) cl_req |-> cl_hold);
   // A claim write is never held back (the forwarding window counts on it).
   a_claim_granted : assert property (@(posedge clk) disable iff (!rst_n) cl_req |-> cl_gnt);
-  // The store unit and the others never want a leaf bank in the same cycle.
-  a_leaf_exclusive : assert property (@(posedge clk) disable iff (!rst_n) !(|st_lf_req && (cl_req || cl_hold || (|fl_req) || sc_req)));
   // The build and the descent never want one node bank in the same cycle.
   a_node_exclusive : assert property (@(posedge clk) disable iff (!rst_n) !(|(st_nd_req & ds_nd_req)));
 
--- a/rtl/orc_tile_context.sv
+++ b/rtl/orc_tile_context.sv
@@ -11,7 +11,7 @@
 // States: idle; flag (the owner sets the expanded flag of the query centre);
 // descent; drain (the descent has handed its last bucket, with the end
 // marker, to the scanner, and the context waits for the scanner to send its
-// done record).
+// done record). A frame start returns the context to idle from any state.
 //
 // Descent, one level (see orc_tile_descend): the context requests the bank
 // of its next entry (cycle 3 of the plan), the address is registered at the
@@ -27,6 +27,7 @@
   input  logic                    clk,
   input  logic                    rst_n,
   input  logic                    scan_en,
+  input  logic                    frame_start,
 
   // query acceptance; the box comes in the cycle after
   input  logic                    accept,
@@ -373,6 +374,9 @@
           st_q <= C_IDLE;
         end
       endcase
+      if (frame_start) begin
+        st_q <= C_IDLE;
+      end
     end
   end
 
@@ -389,13 +393,17 @@
   // ------------------------------------------------------------------
   // Checks
   // ------------------------------------------------------------------
-  // The pick result of a node read comes back three cycles after its grant.
-  a_pick_latency : assert property (@(posedge clk) disable iff (!rst_n) $past(issue, 3) |-> pk_take);
+  // The pick result of a node read comes back three cycles after its grant,
+  // unless a frame start dropped the read.
+  a_pick_latency : assert property (@(posedge clk) disable iff (!rst_n)
+    ($past(issue, 3) && !$past(frame_start, 3) && !$past(frame_start, 2) && !$past(frame_start)) |-> pk_take);
   // A context without a bank conflict completes each level within 4 cycles:
   // grant, address at the bank, word at the macro edge, pick, and the next
   // grant in the cycle after the pick unless another context wants the same
-  // bank in that cycle (or the bucket queue holds the descent back).
-  a_level_4_cycles : assert property (@(posedge clk) disable iff (!rst_n) ($past(issue, 4) && $past(pk_take && cont) && !ds_blocked) |-> issue);
+  // bank in that cycle (or the bucket queue holds the descent back), and no
+  // frame start ended the query.
+  a_level_4_cycles : assert property (@(posedge clk) disable iff (!rst_n)
+    ($past(issue, 4) && $past(pk_take && cont && !frame_start) && !ds_blocked) |-> issue);
   // No pick result without a read in flight.
   a_take_in_flight : assert property (@(posedge clk) disable iff (!rst_n) pk_take |-> (st_q == C_DESC) && infl_q);
   // The thermometer of levels above the node follows the level.
--- a/rtl/orc_tile_descend.sv
+++ b/rtl/orc_tile_descend.sv
@@ -24,7 +24,8 @@
 // A leaf word with points goes to the scanner's bucket queue; so does an end
 // marker (the last flag) when the descent of the context ends with this
 // node, on a leaf or with no child to visit. A read is granted only while the
-// bucket queue has room for every read in flight.
+// bucket queue has room for every read in flight. A frame start drops the
+// reads in flight.
 
 module orc_tile_descend
   import orc_pkg::*;
@@ -36,6 +37,7 @@
 ) (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          frame_start,
 
   // contexts
   input  logic [NCTX-1:0]               c_req,
@@ -176,6 +178,11 @@
         s3_v_q[b] <= s2_v_q[b];
         s3_ctx_q[b] <= s2_ctx_q[b];
       end
+      if (frame_start) begin
+        s1_v_q <= '0;
+        s2_v_q <= '0;
+        s3_v_q <= '0;
+      end
     end
   end
 
--- a/rtl/orc_tile_scan.sv
+++ b/rtl/orc_tile_scan.sv
@@ -44,8 +44,13 @@
 //
 // Results: an 8-entry record FIFO; a token is issued only while the FIFO has
 // room for it and every token in flight. A record leaves while the tile holds
-// a credit (RESULT_DEPTH at the frame start and at reset, one more for each
-// res_credit pulse).
+// a credit (RESULT_DEPTH at reset, one more for each res_credit pulse).
+//
+// Frame start ends every open operation: the bucket queue, the pipeline, the
+// sweep, the seed and the record FIFO are cleared. The credit count runs on,
+// since the top returns a credit for every record that has left, and no
+// record leaves in the frame start cycle, so that every record at the port
+// from the second cycle after bld_start belongs to the new frame.
 
 module orc_tile_scan
   import orc_pkg::*;
@@ -450,7 +455,7 @@
   // ------------------------------------------------------------------
   // Records out
   // ------------------------------------------------------------------
-  assign f_pop = (f_used_q != '0) && (credit_q != '0);
+  assign f_pop = (f_used_q != '0) && (credit_q != '0) && !frame_start;
   assign rec_valid = f_pop;
   assign rec_kind = f_kind_q[f_rptr_q];
   assign rec_point = f_point_q[f_rptr_q];
@@ -626,7 +631,6 @@
         f_wptr_q <= '0;
         f_rptr_q <= '0;
         f_used_q <= '0;
-        credit_q <= CREDIT_W'(RESULT_DEPTH);
       end else begin
         if (f_push) begin
           f_kind_q[f_wptr_q] <= f_push_kind;
@@ -638,7 +642,17 @@
           f_rptr_q <= f_rptr_q + FP_W'(1);
         end
         f_used_q <= f_used_q + (FP_W + 1)'(f_push) - (FP_W + 1)'(f_pop);
-        credit_q <= credit_q + CREDIT_W'(res_credit) - CREDIT_W'(f_pop);
+      end
+      credit_q <= credit_q + CREDIT_W'(res_credit) - CREDIT_W'(f_pop);
+
+      // frame abort, last so that it wins
+      if (frame_start) begin
+        bq_wptr_q <= '0;
+        bq_rptr_q <= '0;
+        bq_used_q <= '0;
+        hoff_q <= '0;
+        tv_q <= '0;
+        sw_act_q <= 1'b0;
       end
     end
   end
--- a/rtl/orc_tile_store.sv
+++ b/rtl/orc_tile_store.sv
@@ -498,4 +498,13 @@
   assign full = full_q;
   assign build_done = done_q;
 
+  // ------------------------------------------------------------------
+  // Checks
+  // ------------------------------------------------------------------
+  // A point sent with bld_start is written to slot 0. A build still open at
+  // that cycle would override the write with its own slot access, so the
+  // top must hold the first point back by a cycle.
+  a_start_store : assert property (@(posedge clk) disable iff (!rst_n)
+    (bld_start && bld_valid) |-> (lreq && lwe && (lslot == '0) && (lwdata == {12'd0, bld_point})));
+
 endmodule
