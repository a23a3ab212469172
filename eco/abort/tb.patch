diff -ru a/tb/orc_tile_monitor.sv b/tb/orc_tile_monitor.sv
--- a/tb/orc_tile_monitor.sv	2026-12-24 04:40:31.381737193 +0000
+++ b/tb/orc_tile_monitor.sv	2026-12-24 04:40:28.688654747 +0000
@@ -30,8 +30,10 @@
   input logic                sts_build_done
 );
 
-  // The status outputs lag a store by three edges (input register, count, output register).
+  // The status outputs lag a store by three edges (input register, count, output register), and
+  // sts_build_done of the frame before holds up to the second edge after bld_start.
   localparam int SETTLE = 3;
+  localparam int STALE  = 2;
 
   string  tile_name = "";
   bit     armed     = 1'b0;
@@ -57,9 +59,29 @@
   bit     sweep_open   = 1'b0;
   int     sweep_left [$];
   bit     seed_waiting = 1'b0;
+
+  // Records and credits since the reset, run on through bld_start
   longint records = 0;
   longint credits = 0;
 
+  // Frame abort (interface section 6.4). The record at the edge after bld_start still belongs to the frame
+  // before, and is judged against a copy of it. Later records before the first operation of the new frame are
+  // records of the aborted operations.
+  logic [CODE_W-1:0] old_code     [TILE_SLOTS];
+  bit                old_claimed  [TILE_SLOTS];
+  bit                old_expanded [TILE_SLOTS];
+  int                old_stored;
+  bit                old_build_sent;
+  int                old_seed_floor;
+  int                old_queries;
+  bit                old_sweep_open;
+  int                old_sweep_left [$];
+  bit                old_seed_waiting;
+  bit                aborted = 1'b0;
+  int                aborts  = 0;
+  longint            edges   = 0;
+  longint            start_edge = -(STALE + 1);
+
   // tile instance path below the bench's dut, for messages
   initial begin
     string path;
@@ -80,8 +102,8 @@
   end
 
   final
-    $display("tile ports %s %s  %0d builds, %0d seeds, %0d records, %0d settled status checks", tile_name,
-             (failures == 0) ? "pass" : "FAIL", builds, seeds, taken, settled);
+    $display("tile ports %s %s  %0d builds, %0d seeds, %0d records, %0d settled status checks, %0d aborts",
+             tile_name, (failures == 0) ? "pass" : "FAIL", builds, seeds, taken, settled, aborts);
 
   function automatic void error(string message);
     failures++;
@@ -97,8 +119,6 @@
     queries_open  = 0;
     sweep_open    = 1'b0;
     seed_waiting  = 1'b0;
-    records       = 0;
-    credits       = 0;
     sweep_left.delete();
     for (int slot = 0; slot < TILE_SLOTS; slot++) begin
       claimed[slot]  = 1'b0;
@@ -106,6 +126,47 @@
     end
   endfunction
 
+  // Exchanges the frame with its copy from the last bld_start
+  function automatic void swap_frame();
+    logic [CODE_W-1:0] code;
+    bit                flag;
+    int                number;
+    int                left [$];
+
+    for (int slot = 0; slot < TILE_SLOTS; slot++) begin
+      code                = slot_code[slot];
+      slot_code[slot]     = old_code[slot];
+      old_code[slot]      = code;
+      flag                = claimed[slot];
+      claimed[slot]       = old_claimed[slot];
+      old_claimed[slot]   = flag;
+      flag                = expanded[slot];
+      expanded[slot]      = old_expanded[slot];
+      old_expanded[slot]  = flag;
+    end
+    number           = stored;
+    stored           = old_stored;
+    old_stored       = number;
+    flag             = build_sent;
+    build_sent       = old_build_sent;
+    old_build_sent   = flag;
+    number           = seed_floor;
+    seed_floor       = old_seed_floor;
+    old_seed_floor   = number;
+    number           = queries_open;
+    queries_open     = old_queries;
+    old_queries      = number;
+    flag             = sweep_open;
+    sweep_open       = old_sweep_open;
+    old_sweep_open   = flag;
+    left             = sweep_left;
+    sweep_left       = old_sweep_left;
+    old_sweep_left   = left;
+    flag             = seed_waiting;
+    seed_waiting     = old_seed_waiting;
+    old_seed_waiting = flag;
+  endfunction
+
   // ----------------------------------------------------------------
   // Slot order after the build (interface section 7)
   // ----------------------------------------------------------------
@@ -205,7 +266,7 @@
       if (sts_count != COUNT_W'(stored))
         error($sformatf("sts_count %0d after %0d points stored", sts_count, stored));
     end
-    if (build_sent && sts_build_done === 1'b1)
+    if (build_sent && edges - start_edge > STALE && sts_build_done === 1'b1)
       built = 1'b1;
   endfunction
 
@@ -222,6 +283,10 @@
     taken++;
     if (records > RESULT_DEPTH + credits)
       error($sformatf("%s: record %0d with %0d credits returned", record, records, credits));
+    if (aborted && edges - start_edge > 1) begin
+      error($sformatf("%s: T+%0d from bld_start in T, past the abort window", record, edges - start_edge));
+      return;
+    end
 
     case (res_kind)
       RES_POINT: begin
@@ -288,6 +353,11 @@
   function automatic void take_operation();
     string operation;
     operation = $sformatf("operation %0d point %012h", qry_op, qry_point);
+    if (bld_start) begin
+      error({operation, " in the cycle of bld_start, which drops it"});
+      return;
+    end
+    aborted = 1'b0;
     if (qry_op != OP_QUERY && queries_open > 0)
       error($sformatf("%s with %0d queries in flight", operation, queries_open));
     if ((qry_op == OP_SEED || qry_op == OP_SWEEP || qry_op == OP_QUERY) && !built)
@@ -335,9 +405,22 @@
   // ----------------------------------------------------------------
   function automatic void take_store();
     if (bld_start) begin
-      if (seed_waiting || sweep_open || queries_open > 0)
-        error($sformatf("bld_start with operations open: %0d queries, sweep %0d, seed %0d", queries_open,
-                        sweep_open, seed_waiting));
+      if (bld_valid && build_sent && !built)
+        error("bld_start with a point while the build is open");
+      aborted = seed_waiting || sweep_open || queries_open > 0;
+      aborts += aborted;
+      for (int slot = 0; slot < TILE_SLOTS; slot++) begin
+        old_code[slot]     = slot_code[slot];
+        old_claimed[slot]  = claimed[slot];
+        old_expanded[slot] = expanded[slot];
+      end
+      old_stored       = stored;
+      old_build_sent   = build_sent;
+      old_seed_floor   = seed_floor;
+      old_queries      = queries_open;
+      old_sweep_open   = sweep_open;
+      old_sweep_left   = sweep_left;
+      old_seed_waiting = seed_waiting;
       clear_frame();
       if (bld_valid) begin
         slot_code[0] = bld_point;
@@ -368,8 +451,12 @@
                              sts_count !== '0 || sts_full !== 1'b0 || sts_build_done !== 1'b0))
         error($sformatf("outputs in reset: res_valid %b sts_count %0d sts_full %b sts_build_done %b", res_valid,
                         sts_count, sts_full, sts_build_done));
-      if (!in_reset)
+      if (!in_reset) begin
         clear_frame();
+        records = 0;
+        credits = 0;
+        aborted = 1'b0;
+      end
       in_reset = 1'b1;
       armed    = orc_tb.started;
     end else if (armed) begin
@@ -377,14 +464,27 @@
       if ($isunknown({res_valid, sts_count, sts_full, sts_build_done}) ||
           (res_valid === 1'b1 && $isunknown({res_kind, res_point, res_slot})))
         error("an output is unknown");
+      edges++;
       check_status();
-      if (res_valid === 1'b1)
-        take_record();
-      if (res_credit && !bld_start)
+      if (res_valid === 1'b1) begin
+        if (edges - start_edge == 1) begin
+          swap_frame();
+          take_record();
+          swap_frame();
+        end else begin
+          take_record();
+        end
+      end
+      if (res_credit) begin
         credits++;
+        if (credits > records)
+          error($sformatf("credit %0d returned for %0d records", credits, records));
+      end
       if (qry_valid)
         take_operation();
       take_store();
+      if (bld_start)
+        start_edge = edges;
     end
   end
 
diff -ru a/tb/orc_tile_tb.sv b/tb/orc_tile_tb.sv
--- a/tb/orc_tile_tb.sv	2026-12-24 04:40:31.382089353 +0000
+++ b/tb/orc_tile_tb.sv	2026-12-24 04:46:02.611995907 +0000
@@ -18,6 +18,7 @@
   localparam int RADIUS         = 30;
   localparam int SEED_FRAMES    = 24;
   localparam int SEED_REACH     = 8;
+  localparam int SOFT_TIMEOUT   = 1000;
 
   // ----------------------------------------------------------------
   // Clock, reset and ports
@@ -79,6 +80,7 @@
   // Run state and reporting
   // ----------------------------------------------------------------
   string       test_name = "tile";
+  string       case_set  = "";
   int unsigned random_state = 32'h7f4a_7c15;
   longint      cycle = 0;
   int          errors = 0;
@@ -100,12 +102,20 @@
     return {16'(next_random()), 32'(next_random())};
   endfunction
 
+  // A case of build_abort names itself in fail_prefix and prints only its first failure.
+  string       fail_prefix = "";
+  int          case_errors = 0;
+
   function automatic void fail(string message);
     errors++;
-    if (errors <= PRINT_LIMIT)
+    if (fail_prefix != "") begin
+      if (case_errors++ == 0)
+        $display("FAIL  cycle %0d  %s%s", cycle, fail_prefix, message);
+    end else if (errors <= PRINT_LIMIT) begin
       $display("FAIL  cycle %0d  %s", cycle, message);
-    else if (errors == PRINT_LIMIT + 1)
+    end else if (errors == PRINT_LIMIT + 1) begin
       $display("FAIL  further failures not printed");
+    end
   endfunction
 
   function automatic void report(string name, int errors_before, string detail);
@@ -249,7 +259,21 @@
   longint            records_taken = 0;
   longint            credits_given = 0;
   longint            credit_due [$];
-  bit                credits_held = 1'b0;
+
+  // Credit return. A budget of 0 or more returns only that many credits, until the cycle release_cycle. In an
+  // abort frame the delays follow a fixed pattern from the operation on, so that its records come in the same
+  // cycles in every case.
+  int                credit_budget = -1;
+  longint            release_cycle = 0;
+  bit                fixed_delays = 1'b0;
+  int                delay_index = 0;
+  int                delay_pattern [9] = '{1, 3, 0, 30, 2, 4, 1, 5, 2};
+
+  function automatic int credit_delay();
+    if (fixed_delays)
+      return delay_pattern[delay_index++ % 9];
+    return (random_below(40) == 0) ? 30 : random_below(5);
+  endfunction
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -267,11 +291,6 @@
         fail($sformatf("sts_full %b with sts_count %0d", sts_full, sts_count));
       if (sts_count > COUNT_W'(TILE_SLOTS))
         fail($sformatf("sts_count %0d over %0d", sts_count, TILE_SLOTS));
-      if (bld_start) begin
-        records_taken = 0;
-        credits_given = 0;
-        credit_due.delete();
-      end
       if (res_valid === 1'b1) begin
         records_taken++;
         if (records_taken > RESULT_DEPTH + credits_given)
@@ -280,19 +299,23 @@
         got_point.push_back(res_point);
         got_slot.push_back(res_slot);
         got_cycle.push_back(cycle);
-        credit_due.push_back(cycle + 1 + ((random_below(40) == 0) ? 30 : random_below(5)));
+        credit_due.push_back(cycle + 1 + credit_delay());
       end
     end
     cycle++;
   end
 
-  // One credit a cycle at most, never in the cycle of bld_start
+  // One credit a cycle at most. The count runs on through bld_start, and a credit in its cycle counts.
   always @(posedge clk) begin
     #(clk_period / 4.0);
-    if (rst_n && !credits_held && !bld_start && credit_due.size() > 0 && credit_due[0] <= cycle) begin
+    if (credit_budget >= 0 && cycle >= release_cycle)
+      credit_budget = -1;
+    if (rst_n && credit_budget != 0 && credit_due.size() > 0 && credit_due[0] <= cycle) begin
       void'(credit_due.pop_front());
       res_credit = 1'b1;
       credits_given++;
+      if (credit_budget > 0)
+        credit_budget--;
     end else begin
       res_credit = 1'b0;
     end
@@ -359,14 +382,27 @@
     qry_slot  = SLOT_W'(next_random());
   endtask
 
+  // With soft_timeouts a missing record ends the frame: it and every later request get a done record at once,
+  // and the test resets the tile before its next case.
+  bit soft_timeouts = 1'b0;
+  bit records_lost  = 1'b0;
+
   task automatic next_record(output logic [1:0] kind, output logic [CODE_W-1:0] point, output int slot);
     int waited;
     waited = 0;
     while (got_kind.size() == 0) begin
+      if (records_lost) begin
+        kind  = RES_DONE;
+        point = '0;
+        slot  = 0;
+        return;
+      end
       next_edge();
-      if (++waited > RECORD_TIMEOUT) begin
-        fail($sformatf("no result record within %0d cycles", RECORD_TIMEOUT));
-        finish_run();
+      if (++waited > (soft_timeouts ? SOFT_TIMEOUT : RECORD_TIMEOUT)) begin
+        fail($sformatf("no result record within %0d cycles", soft_timeouts ? SOFT_TIMEOUT : RECORD_TIMEOUT));
+        if (!soft_timeouts)
+          finish_run();
+        records_lost = 1'b1;
       end
     end
     kind  = got_kind.pop_front();
@@ -382,11 +418,13 @@
       fail("sts_build_done high before the build");
     send_op(OP_BUILD, random_code(), 0, 1'b0, 0);
     waited = 0;
-    while (sts_build_done !== 1'b1) begin
+    while (sts_build_done !== 1'b1 && !records_lost) begin
       next_edge();
-      if (++waited > BUILD_TIMEOUT) begin
-        fail($sformatf("no sts_build_done within %0d cycles", BUILD_TIMEOUT));
-        finish_run();
+      if (++waited > (soft_timeouts ? SOFT_TIMEOUT : BUILD_TIMEOUT)) begin
+        fail($sformatf("no sts_build_done within %0d cycles", soft_timeouts ? SOFT_TIMEOUT : BUILD_TIMEOUT));
+        if (!soft_timeouts)
+          finish_run();
+        records_lost = 1'b1;
       end
     end
   endtask
@@ -635,8 +673,8 @@
   // ----------------------------------------------------------------
   // Clustering of one frame in one tile, with a sweep after every seed
   // ----------------------------------------------------------------
-  task automatic test_cluster();
-    logic [CODE_W-1:0] codes [$];
+  // The frame is built and slots holds its order. Clusters must be the components under the radius.
+  task automatic cluster_frame(output int label, output int swept);
     int                cluster_of [$];
     bit                expanded [$];
     int                frontier [$];
@@ -644,38 +682,12 @@
     logic [1:0]        kind;
     logic [CODE_W-1:0] point;
     int                slot;
-    int                label;
     int                in_flight;
-    int                errors_before;
-    int                swept;
 
-    // blobs of points within a few radii, and isolated points
-    errors_before = errors;
-    for (int blob = 0; blob < 5; blob++) begin
-      int centre [0:2];
-      for (int axis = 0; axis < 3; axis++)
-        centre[axis] = 200 + random_below(65000);
-      for (int i = 0; i < 16; i++)
-        codes.push_back(interleave(16'(centre[0] + random_below(50) - 25), 16'(centre[1] + random_below(50) - 25),
-                                   16'(centre[2] + random_below(50) - 25)));
-    end
-    for (int i = 0; i < 8; i++)
-      codes.push_back(random_code());
-    load_frame(codes, 1'b1);
-    wait_cycles(4);
-    if (sts_count !== COUNT_W'(codes.size()) || sts_full !== 1'b0)
-      fail($sformatf("sts_count %0d after %0d points with the first in the cycle of bld_start", sts_count,
-                     codes.size()));
-    build_frame();
-    slots = codes;
-    build_order();
     foreach (slots[i]) begin
       cluster_of.push_back(-1);
       expanded.push_back(1'b0);
     end
-    report("store from the cycle of bld_start", errors_before, $sformatf("%0d points", codes.size()));
-
-    errors_before = errors;
     swept = 0;
     label = 0;
     while (1) begin
@@ -752,6 +764,8 @@
     end
 
     // clusters are the components under the radius
+    if (records_lost)
+      return;
     foreach (slots[i]) begin
       if (cluster_of[i] < 0)
         fail($sformatf("slot %0d never claimed", i));
@@ -760,6 +774,38 @@
           fail($sformatf("slots %0d and %0d within the radius in clusters %0d and %0d", i, j, cluster_of[i],
                          cluster_of[j]));
     end
+  endtask
+
+  task automatic test_cluster();
+    logic [CODE_W-1:0] codes [$];
+    int                label;
+    int                errors_before;
+    int                swept;
+
+    // blobs of points within a few radii, and isolated points
+    errors_before = errors;
+    for (int blob = 0; blob < 5; blob++) begin
+      int centre [0:2];
+      for (int axis = 0; axis < 3; axis++)
+        centre[axis] = 200 + random_below(65000);
+      for (int i = 0; i < 16; i++)
+        codes.push_back(interleave(16'(centre[0] + random_below(50) - 25), 16'(centre[1] + random_below(50) - 25),
+                                   16'(centre[2] + random_below(50) - 25)));
+    end
+    for (int i = 0; i < 8; i++)
+      codes.push_back(random_code());
+    load_frame(codes, 1'b1);
+    wait_cycles(4);
+    if (sts_count !== COUNT_W'(codes.size()) || sts_full !== 1'b0)
+      fail($sformatf("sts_count %0d after %0d points with the first in the cycle of bld_start", sts_count,
+                     codes.size()));
+    build_frame();
+    slots = codes;
+    build_order();
+    report("store from the cycle of bld_start", errors_before, $sformatf("%0d points", codes.size()));
+
+    errors_before = errors;
+    cluster_frame(label, swept);
     report("clusters of one tile", errors_before, $sformatf("%0d clusters, %0d points swept", label, swept));
   endtask
 
@@ -810,12 +856,574 @@
   endtask
 
   // ----------------------------------------------------------------
+  // Frame abort
+  // ----------------------------------------------------------------
+  // A bld_start in cycle T drops the open operations. Records up to T+1 belong to the aborted operation, none
+  // leaves from T+2 on, an operation in T is dropped, a credit in T counts, and the status outputs show the new
+  // frame from T+3 (sts_build_done of a built frame stays high in T to T+2).
+  localparam int ABORT_WINDOW  = 1;
+  localparam int STATUS_LAG    = 3;
+  localparam int BLOB_POINTS   = 8;
+  localparam int LONE_POINTS   = 8;
+  localparam int PART_CREDITS  = 3;
+  localparam int PROBE_QUIET   = 24;
+  localparam int REFERENCE_GAP = 200;
+  localparam int BUILD_GAP     = 1000;
+  localparam int FULL_REACH    = 8;
+
+  localparam int OPEN_SEED    = 0;
+  localparam int OPEN_SWEEP   = 1;
+  localparam int OPEN_QUERY   = 2;
+  localparam int OPEN_QUERIES = 3;
+  localparam int OPEN_BUILD   = 4;
+  localparam int OPEN_THIRD   = 5;
+
+  // With start_point set, the build cases send the first point of the new frame with bld_start.
+  bit                start_point = 1'b0;
+
+  // The frame of every aborted operation: a blob with the lowest codes, which the probe claims, a second blob
+  // and lone points.
+  logic [CODE_W-1:0] abort_codes [$];
+  logic [CODE_W-1:0] probe_centre;
+  logic [CODE_W-1:0] query_centre;
+  logic [CODE_W-1:0] lone_centre;
+  logic [CODE_W-1:0] third_centre;
+
+  // Records of the reference case of a series, by cycle from the operation, and the first cycle of
+  // sts_build_done after a build
+  int                reference_done;
+  int                reference_offset [$];
+  logic [1:0]        reference_kind   [$];
+  logic [CODE_W-1:0] reference_point  [$];
+  logic [SLOT_W-1:0] reference_slot   [$];
+
+  // Records of the aborted operation, up to T+1
+  int                answer_offset [$];
+  logic [1:0]        answer_kind   [$];
+  logic [CODE_W-1:0] answer_point  [$];
+  logic [SLOT_W-1:0] answer_slot   [$];
+
+  function automatic string op_name(input int op);
+    case (op)
+      OPEN_SEED:    return "seed";
+      OPEN_SWEEP:   return "sweep";
+      OPEN_QUERY:   return "query";
+      OPEN_QUERIES: return "two queries";
+      OPEN_THIRD:   return "third query";
+      default:      return "build";
+    endcase
+  endfunction
+
+  function automatic string state_name(input int held);
+    if (held == 0)
+      return "full";
+    return (held == RESULT_DEPTH) ? "free" : "partly full";
+  endfunction
+
+  function automatic int slot_of(input logic [CODE_W-1:0] code);
+    foreach (slots[i])
+      if (slots[i] == code)
+        return i;
+    return -1;
+  endfunction
+
+  function automatic logic [CODE_W-1:0] high_code();
+    logic [CODE_W-1:0] code;
+    do
+      code = random_code();
+    while (code[CODE_W-1 -: 3] == 3'd0);
+    return code;
+  endfunction
+
+  function automatic bit near_any(input logic [CODE_W-1:0] code, input logic [CODE_W-1:0] codes [$]);
+    foreach (codes[i])
+      if (in_radius(code, codes[i]))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Blob codes within 8 units of the centre on each axis lie within the radius of each other.
+  function automatic void make_abort_frame();
+    logic [15:0] centre [0:2];
+    logic [CODE_W-1:0] code;
+
+    abort_codes.delete();
+    for (int axis = 0; axis < 3; axis++)
+      centre[axis] = 16'(40 + random_below(100));
+    for (int i = 0; i < BLOB_POINTS; i++)
+      abort_codes.push_back(interleave(centre[0] + 16'(random_below(17)) - 16'd8,
+                                       centre[1] + 16'(random_below(17)) - 16'd8,
+                                       centre[2] + 16'(random_below(17)) - 16'd8));
+    probe_centre = abort_codes[0];
+    centre[0] = 16'(33000 + random_below(32000));
+    centre[1] = 16'(200 + random_below(65000));
+    centre[2] = 16'(200 + random_below(65000));
+    for (int i = 0; i < BLOB_POINTS; i++)
+      abort_codes.push_back(interleave(centre[0] + 16'(random_below(17)) - 16'd8,
+                                       centre[1] + 16'(random_below(17)) - 16'd8,
+                                       centre[2] + 16'(random_below(17)) - 16'd8));
+    query_centre = abort_codes[BLOB_POINTS];
+    for (int i = 0; i < LONE_POINTS; i++) begin
+      do
+        code = high_code();
+      while (near_any(code, abort_codes));
+      abort_codes.push_back(code);
+    end
+    lone_centre  = abort_codes[abort_codes.size() - 1];
+    third_centre = abort_codes[abort_codes.size() - 2];
+  endfunction
+
+  // A frame of one to three blobs of 2 to 6 points and one to four lone points
+  function automatic void make_next_frame(output logic [CODE_W-1:0] codes [$]);
+    codes.delete();
+    repeat (1 + random_below(3)) begin
+      int centre [0:2];
+      for (int axis = 0; axis < 3; axis++)
+        centre[axis] = 200 + random_below(65000);
+      repeat (2 + random_below(5))
+        codes.push_back(interleave(16'(centre[0] + random_below(41) - 20), 16'(centre[1] + random_below(41) - 20),
+                                   16'(centre[2] + random_below(41) - 20)));
+    end
+    repeat (1 + random_below(4))
+      codes.push_back(random_code());
+  endfunction
+
+  // Drives one operation for the cycle ahead, as send_now does, without waiting
+  function automatic void drive_op(input logic [1:0] op, input logic [CODE_W-1:0] point, input int label,
+                                   input bit owner, input int slot);
+    qry_valid = 1'b1;
+    qry_op    = op;
+    qry_point = point;
+    qry_label = LABEL_W'(label);
+    qry_owner = owner;
+    qry_slot  = SLOT_W'(slot);
+  endfunction
+
+  function automatic void drive_idle();
+    qry_valid = 1'b0;
+    qry_op    = 2'(next_random());
+    qry_point = random_code();
+    qry_label = LABEL_W'(next_random());
+    qry_owner = 1'(next_random());
+    qry_slot  = SLOT_W'(next_random());
+  endfunction
+
+  // Waits until the queue holds count records
+  task automatic wait_records(input int count);
+    int waited;
+    waited = 0;
+    while (got_kind.size() < count && !records_lost) begin
+      next_edge();
+      if (++waited > SOFT_TIMEOUT) begin
+        fail($sformatf("%0d of %0d records within %0d cycles", got_kind.size(), count, SOFT_TIMEOUT));
+        records_lost = 1'b1;
+      end
+    end
+  endtask
+
+  // The tile must hold all 8 credits: a query that claims the low blob sends exactly 8 records while no credit
+  // comes back. The credits of the last 8 - held records are then kept, so that the tile holds held.
+  task automatic probe_credits(input int held);
+    bit                wanted [$];
+    int                centre;
+    int                left;
+    logic [1:0]        kind;
+    logic [CODE_W-1:0] point;
+    int                slot;
+
+    centre = slot_of(probe_centre);
+    left   = 0;
+    foreach (slots[i]) begin
+      wanted.push_back(!claimed[i] && in_radius(slots[i], slots[centre]));
+      left += wanted[i];
+    end
+    credit_budget = 0;
+    release_cycle = 64'h7fff_ffff_ffff_ffff;
+    send_op(OP_QUERY, slots[centre], 4000, 1'b0, random_below(TILE_SLOTS));
+    wait_records(RESULT_DEPTH);
+    wait_cycles(PROBE_QUIET);
+    if (got_kind.size() != RESULT_DEPTH)
+      fail($sformatf("probe: %0d records with no credit back, expected %0d", got_kind.size(), RESULT_DEPTH));
+    credit_budget = left + 1 - RESULT_DEPTH + held;
+    while (!records_lost) begin
+      next_record(kind, point, slot);
+      if (kind == RES_DONE) begin
+        if (left != 0 || slot != 0 || point !== '0)
+          fail($sformatf("probe: done record slot %0d point %012h with %0d points left", slot, point, left));
+        break;
+      end
+      if (kind != RES_POINT || slot >= slots.size() || point !== slots[slot] || !wanted[slot]) begin
+        fail($sformatf("probe: kind %0d slot %0d point %012h is not an unclaimed point in the radius", kind, slot,
+                       point));
+      end else begin
+        wanted[slot]  = 1'b0;
+        claimed[slot] = 1'b1;
+        left--;
+      end
+    end
+    for (int waited = 0; credit_budget > 0 && !records_lost; waited++) begin
+      if (waited == SOFT_TIMEOUT) begin
+        fail($sformatf("probe: %0d credits not returned", credit_budget));
+        records_lost = 1'b1;
+      end
+      next_edge();
+    end
+    if (held == RESULT_DEPTH)
+      credit_budget = -1;
+  endtask
+
+  // Records up to T+1 against the operation: a prefix of its answer, and all of it when complete is set
+  task automatic check_answer(input int op, input int seed_slot, input int sweep_list [$], input bit wanted [$],
+                              input int queries, input bit complete);
+    int left;
+    int dones;
+
+    if (op == OPEN_SEED) begin
+      if (answer_kind.size() > 1)
+        fail($sformatf("%0d records of a seed", answer_kind.size()));
+      if (answer_kind.size() > 0 && (answer_kind[0] != RES_SEED || answer_slot[0] != SLOT_W'(seed_slot) ||
+                                     answer_point[0] !== slots[seed_slot]))
+        fail($sformatf("seed: kind %0d slot %0d point %012h, expected slot %0d point %012h", answer_kind[0],
+                       answer_slot[0], answer_point[0], seed_slot, slots[seed_slot]));
+      if (complete && answer_kind.size() != 1)
+        fail("no seed record");
+    end else if (op == OPEN_SWEEP) begin
+      foreach (answer_kind[i]) begin
+        if (i < sweep_list.size()) begin
+          if (answer_kind[i] != RES_POINT || answer_slot[i] != SLOT_W'(sweep_list[i]) ||
+              answer_point[i] !== slots[sweep_list[i]])
+            fail($sformatf("sweep record %0d: kind %0d slot %0d, expected slot %0d", i, answer_kind[i],
+                           answer_slot[i], sweep_list[i]));
+        end else if (i == sweep_list.size()) begin
+          if (answer_kind[i] != RES_DONE || answer_slot[i] != 0 || answer_point[i] !== '0)
+            fail($sformatf("sweep record %0d: kind %0d slot %0d, expected the done record", i, answer_kind[i],
+                           answer_slot[i]));
+        end else begin
+          fail($sformatf("sweep record %0d after the done record", i));
+        end
+      end
+      if (complete && answer_kind.size() != sweep_list.size() + 1)
+        fail($sformatf("sweep: %0d records of %0d", answer_kind.size(), sweep_list.size() + 1));
+    end else if (op == OPEN_QUERY || op == OPEN_QUERIES || op == OPEN_THIRD) begin
+      left  = 0;
+      dones = 0;
+      foreach (wanted[i])
+        left += wanted[i];
+      foreach (answer_kind[i]) begin
+        if (answer_kind[i] == RES_DONE && answer_slot[i] == 0 && answer_point[i] === '0 && dones < queries &&
+            (left == 0 || dones + 1 < queries)) begin
+          dones++;
+        end else if (answer_kind[i] == RES_POINT && int'(answer_slot[i]) < slots.size() &&
+                     wanted[answer_slot[i]] && answer_point[i] === slots[answer_slot[i]]) begin
+          wanted[answer_slot[i]] = 1'b0;
+          left--;
+        end else begin
+          fail($sformatf("query record %0d: kind %0d slot %0d point %012h is not an unclaimed point in the radius",
+                         i, answer_kind[i], answer_slot[i], answer_point[i]));
+        end
+      end
+      if (complete && (left != 0 || dones != queries))
+        fail($sformatf("queries: %0d points not returned, %0d done records of %0d", left, dones, queries));
+    end else if (answer_kind.size() != 0) begin
+      fail($sformatf("%0d records of a build or of an operation sent with bld_start", answer_kind.size()));
+    end
+  endtask
+
+  // Records up to T+1 must be those of the reference case, in the same cycles from the operation
+  function automatic void check_reference(input int offset);
+    int expected;
+    expected = 0;
+    foreach (reference_offset[i])
+      expected += (reference_offset[i] <= offset + ABORT_WINDOW);
+    if (answer_kind.size() != expected)
+      fail($sformatf("%0d records up to T+%0d, the reference case sent %0d", answer_kind.size(), ABORT_WINDOW,
+                     expected));
+    for (int i = 0; i < answer_kind.size() && i < expected; i++)
+      if (answer_offset[i] != reference_offset[i] || answer_kind[i] != reference_kind[i] ||
+          answer_slot[i] != reference_slot[i] || answer_point[i] !== reference_point[i])
+        fail($sformatf("record %0d: kind %0d slot %0d in Q+%0d, the reference case kind %0d slot %0d in Q+%0d", i,
+                       answer_kind[i], answer_slot[i], answer_offset[i], reference_kind[i], reference_slot[i],
+                       reference_offset[i]));
+  endfunction
+
+  function automatic void take_stray(input longint abort_cycle, input string when);
+    while (got_kind.size() > 0) begin
+      fail($sformatf("record kind %0d slot %0d in T+%0d, %s", got_kind[0], got_slot[0], got_cycle[0] - abort_cycle,
+                     when));
+      void'(got_kind.pop_front());
+      void'(got_point.pop_front());
+      void'(got_slot.pop_front());
+      void'(got_cycle.pop_front());
+    end
+  endfunction
+
+  // One case: the operation in cycle Q, bld_start in T = Q + offset with the tile holding held credits before
+  // the operation, then the next frame from T on. Returns 1 when any check of the case failed.
+  task automatic abort_case(input int op, input int held, input int offset, input bit reference,
+                            output bit failed);
+    logic [CODE_W-1:0] codes [$];
+    int                sweep_list [$];
+    bit                wanted [$];
+    int                seed_slot;
+    int                queries;
+    int                query_slot;
+    int                lone_slot;
+    int                third_slot;
+    bit                pair;
+    int                errors_before;
+    int                index;
+    int                store_offsets [$];
+    int                stored;
+    int                answer_size;
+    bit                with_first;
+    bit                built;
+    longint            op_cycle;
+    longint            abort_cycle;
+    int                label;
+    int                swept;
+    int                done_at;
+
+    errors_before = errors;
+    case_errors   = 0;
+    fail_prefix   = $sformatf("abort %s %s %0d: ", op_name(op), state_name(held), offset);
+
+    // the frame to abort, built unless the build is the operation
+    load_frame(abort_codes, 1'b0);
+    slots = abort_codes;
+    build_order();
+    clear_claims();
+    if (op != OPEN_BUILD) begin
+      build_frame();
+      probe_credits(held);
+    end
+
+    // its answer
+    seed_slot  = first_unclaimed();
+    query_slot = slot_of(query_centre);
+    lone_slot  = slot_of(lone_centre);
+    third_slot = slot_of(third_centre);
+    pair       = (op == OPEN_QUERIES || op == OPEN_THIRD);
+    queries    = pair ? 2 : 1;
+    foreach (slots[i]) begin
+      if (claimed[i])
+        sweep_list.push_back(i);
+      wanted.push_back(!claimed[i] && (in_radius(slots[i], slots[query_slot]) ||
+                                       (pair && in_radius(slots[i], slots[lone_slot]))));
+    end
+
+    // operation, bld_start and the points of the next frame
+    make_next_frame(codes);
+    // With a build open, bld_valid must be low in T. The cases of start_point break that rule.
+    with_first = (op == OPEN_BUILD) ? (offset == 0 || start_point) : offset[0];
+    done_at    = (op == OPEN_BUILD) ? (reference ? -1 : reference_done) : 0;
+    next_edge();
+    op_cycle      = cycle;
+    abort_cycle   = op_cycle + offset;
+    fixed_delays  = 1'b1;
+    delay_index   = 0;
+    if (held < RESULT_DEPTH)
+      release_cycle = abort_cycle + offset % 3;
+    index = 0;
+    while (1) begin
+      longint n;
+      n = cycle;
+      if (n > abort_cycle + STATUS_LAG && index == codes.size() &&
+          n > abort_cycle + store_offsets[store_offsets.size() - 1] + STATUS_LAG)
+        break;
+      drive_idle();
+      if (n == op_cycle) begin
+        case (op)
+          OPEN_SEED:  drive_op(OP_SEED, random_code(), 100, 1'(next_random()), random_below(TILE_SLOTS));
+          OPEN_SWEEP: drive_op(OP_SWEEP, random_code(), 0, 1'(next_random()), random_below(TILE_SLOTS));
+          OPEN_BUILD: drive_op(OP_BUILD, random_code(), 0, 1'b0, 0);
+          default:    drive_op(OP_QUERY, slots[query_slot], 200, 1'b1, query_slot);
+        endcase
+      end
+      if (pair && n == op_cycle + 1 && n <= abort_cycle)
+        drive_op(OP_QUERY, slots[lone_slot], 201, 1'b1, lone_slot);
+      if (op == OPEN_THIRD && n == abort_cycle && n > op_cycle + 1)
+        drive_op(OP_QUERY, slots[third_slot], 202, 1'b1, third_slot);
+
+      bld_start = (n == abort_cycle);
+      bld_valid = 1'b0;
+      bld_point = random_code();
+      if (n >= abort_cycle && index < codes.size() && (n == abort_cycle ? with_first :
+                                                      (index < 6 || random_below(100) >= 20))) begin
+        bld_valid = 1'b1;
+        bld_point = codes[index++];
+        store_offsets.push_back(int'(n - abort_cycle));
+      end
+
+      // status of this cycle: up to T+2 as without the abort
+      built = done_at >= 0 && n >= op_cycle + done_at;
+      if (reference && done_at < 0 && sts_build_done === 1'b1)
+        done_at = int'(n - op_cycle);
+      if (n >= abort_cycle && n < abort_cycle + STATUS_LAG && sts_build_done !== built)
+        fail($sformatf("sts_build_done %b in T+%0d", sts_build_done, n - abort_cycle));
+      if (n >= abort_cycle + STATUS_LAG) begin
+        stored = 0;
+        foreach (store_offsets[i])
+          stored += (store_offsets[i] <= n - abort_cycle - STATUS_LAG);
+        if (sts_count !== COUNT_W'(stored) || sts_full !== 1'b0 || sts_build_done !== 1'b0)
+          fail($sformatf("T+%0d: sts_count %0d sts_full %b sts_build_done %b, expected %0d points of the new frame",
+                         n - abort_cycle, sts_count, sts_full, sts_build_done, stored));
+      end
+      next_edge();
+    end
+    bld_start    = 1'b0;
+    bld_valid    = 1'b0;
+    fixed_delays = 1'b0;
+    drive_idle();
+
+    // records of the aborted operation
+    answer_offset.delete();
+    answer_kind.delete();
+    answer_point.delete();
+    answer_slot.delete();
+    while (got_kind.size() > 0 && got_cycle[0] <= abort_cycle + ABORT_WINDOW) begin
+      answer_offset.push_back(int'(got_cycle.pop_front() - op_cycle));
+      answer_kind.push_back(got_kind.pop_front());
+      answer_point.push_back(got_point.pop_front());
+      answer_slot.push_back(got_slot.pop_front());
+    end
+    take_stray(abort_cycle, "after the abort window");
+    if (offset == 0) begin
+      check_answer(OPEN_BUILD, 0, sweep_list, wanted, 0, 1'b0);
+    end else begin
+      check_answer(op, seed_slot, sweep_list, wanted, queries, reference && held == RESULT_DEPTH);
+      case (op)
+        OPEN_SEED:  answer_size = 1;
+        OPEN_SWEEP: answer_size = sweep_list.size() + 1;
+        default: begin
+          answer_size = queries;
+          foreach (wanted[i])
+            answer_size += wanted[i];
+        end
+      endcase
+      if (reference && held < RESULT_DEPTH && answer_kind.size() != ((held < answer_size) ? held : answer_size))
+        fail($sformatf("%0d records with %0d credits held", answer_kind.size(), held));
+    end
+    if (reference) begin
+      reference_done   = done_at;
+      reference_offset = answer_offset;
+      reference_kind   = answer_kind;
+      reference_point  = answer_point;
+      reference_slot   = answer_slot;
+    end else if (offset > 0) begin
+      check_reference(offset);
+    end
+
+    // the next frame
+    build_frame();
+    take_stray(abort_cycle, "before any operation of the new frame");
+    slots = codes;
+    build_order();
+    cluster_frame(label, swept);
+    for (int waited = 0; credit_due.size() > 0 && waited < SOFT_TIMEOUT; waited++)
+      next_edge();
+
+    failed = (errors != errors_before) || records_lost;
+    if (failed) begin
+      reset_tile(12);
+      got_kind.delete();
+      got_point.delete();
+      got_slot.delete();
+      got_cycle.delete();
+      records_lost  = 1'b0;
+      credit_budget = -1;
+    end
+    fail_prefix = "";
+  endtask
+
+  function automatic string series_name(input int op);
+    case (op)
+      OPEN_QUERIES: return "abort of two queries";
+      OPEN_THIRD:   return "abort of two queries, a third in T";
+      OPEN_BUILD:   return start_point ? "abort of a build, bld_valid in T" : "abort of a build";
+      default:      return {"abort of a ", op_name(op)};
+    endcase
+  endfunction
+
+  // Each operation in each credit state: the reference case with bld_start long after the operation, then
+  // bld_start in the cycle of the operation and in every cycle after it up to two cycles past the last record of
+  // the free reference (FULL_REACH further with credits held back). A build makes no record, and its cases
+  // reach two cycles past its sts_build_done. The third query of OPEN_THIRD comes with bld_start while both
+  // queries hold their contexts, free or with no credit.
+  task automatic test_abort(input int first_op, input int last_op);
+    int  first;
+    int  last;
+    int  reach;
+    int  cases;
+    int  failed_cases;
+    int  errors_before;
+    bit  failed;
+    int  held [3] = '{RESULT_DEPTH, PART_CREDITS, 0};
+
+    soft_timeouts = 1'b1;
+    make_abort_frame();
+    for (int op = first_op; op <= last_op; op++) begin
+      errors_before = errors;
+      cases         = 0;
+      failed_cases  = 0;
+      first         = (op == OPEN_THIRD) ? 2 : 0;
+      reach         = 0;
+      last          = 0;
+      foreach (held[state]) begin
+        if ((op == OPEN_BUILD && state > 0) || (op == OPEN_THIRD && state == 1))
+          continue;
+        abort_case(op, held[state], (op == OPEN_BUILD) ? BUILD_GAP : REFERENCE_GAP, 1'b1, failed);
+        cases++;
+        failed_cases += failed;
+        if (state == 0) begin
+          foreach (reference_offset[i])
+            if (reference_offset[i] + 2 > reach)
+              reach = reference_offset[i] + 2;
+          if (op == OPEN_BUILD)
+            reach = reference_done + 2;
+          last = reach + ((op == OPEN_BUILD) ? 0 : FULL_REACH);
+
+          // A context turns idle in the cycle before its done record is at the port, so both are busy in T+1
+          // up to three cycles before the first done record of the reference.
+          if (op == OPEN_THIRD) begin
+            last = first - 1;
+            foreach (reference_kind[i])
+              if (last < first && reference_kind[i] == RES_DONE)
+                last = reference_offset[i] - 3;
+          end
+        end
+        for (int offset = first; offset <= ((state == 0 && op != OPEN_THIRD) ? reach : last); offset++) begin
+          abort_case(op, held[state], offset, 1'b0, failed);
+          cases++;
+          failed_cases += failed;
+        end
+      end
+      report(series_name(op), errors_before, $sformatf("%0d cases, bld_start %0d to %0d cycles after, %0d failed",
+                                                        cases, first, last, failed_cases));
+    end
+
+    // the credits of the last case
+    errors_before = errors;
+    case_errors   = 0;
+    fail_prefix   = "credits after the aborts: ";
+    load_frame(abort_codes, 1'b0);
+    slots = abort_codes;
+    build_order();
+    clear_claims();
+    build_frame();
+    probe_credits(RESULT_DEPTH);
+    fail_prefix = "";
+    report("credits after the aborts", errors_before,
+           (errors == errors_before) ? "8 records with no credit back" : "1 case failed");
+  endtask
+
+  // ----------------------------------------------------------------
   // Run
   // ----------------------------------------------------------------
   initial begin
     int unsigned seed;
 
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_set));
     void'($value$plusargs("period_ns=%f", clk_period));
     if ($value$plusargs("seed=%d", seed))
       random_state = seed * 32'h9e37_79b9 + 32'h0bad_5eed;
@@ -839,8 +1447,13 @@
     end else if (test_name == "seeds_back_to_back") begin
       test_fill(1'b0);
       test_seed_frames();
+    end else if (test_name == "build_abort" && case_set == "") begin
+      test_abort(OPEN_SEED, OPEN_THIRD);
+    end else if (test_name == "build_abort" && case_set == "bld_valid_in_build") begin
+      start_point = 1'b1;
+      test_abort(OPEN_BUILD, OPEN_BUILD);
     end else begin
-      fail({"unknown test ", test_name});
+      fail({"unknown test ", test_name, (case_set == "") ? "" : {" with cases ", case_set}});
     end
     wait_cycles(20);
     finish_run();
