diff -ru a/tb/orc_tile_monitor.sv b/tb/orc_tile_monitor.sv
--- a/tb/orc_tile_monitor.sv	2026-12-23 17:41:55.001898507 +0000
+++ b/tb/orc_tile_monitor.sv	2026-12-23 17:41:55.003447573 +0000
@@ -57,7 +57,6 @@
   bit     sweep_open   = 1'b0;
   int     sweep_left [$];
   bit     seed_waiting = 1'b0;
-  bit     seed_unserved = 1'b0;
   longint records = 0;
   longint credits = 0;
 
@@ -98,7 +97,6 @@
     queries_open  = 0;
     sweep_open    = 1'b0;
     seed_waiting  = 1'b0;
-    seed_unserved = 1'b0;
     records       = 0;
     credits       = 0;
     sweep_left.delete();
@@ -248,12 +246,15 @@
           error({record, ": seed record without a seed operation"});
         seed_waiting = 1'b0;
         seeds++;
-        if (!holds(res_slot, res_point))
+        if (!holds(res_slot, res_point)) begin
           error({record, ": slot does not hold the point"});
-        else if (slot != first_unclaimed())
-          error($sformatf("%s: seed record, first unclaimed slot %0d", record, first_unclaimed()));
-        else
+        end else if (claimed[slot]) begin
+          error({record, ": seed record of a claimed slot"});
+        end else begin
+          if (slot != first_unclaimed())
+            error($sformatf("%s: seed record, first unclaimed slot %0d", record, first_unclaimed()));
           claimed[slot] = 1'b1;
+        end
       end
       RES_NOSEED: begin
         if (res_point != '0 || res_slot != '0)
@@ -274,7 +275,6 @@
           sweep_open = 1'b0;
         end else if (queries_open > 0) begin
           queries_open--;
-          seed_unserved = 1'b0;
         end else begin
           error({record, ": done record with no query or sweep in flight"});
         end
@@ -314,10 +314,9 @@
         builds++;
       end
       OP_SEED: begin
-        if (seed_unserved)
-          error({operation, ": second seed with no query completed since the first"});
-        seed_unserved = 1'b1;
-        seed_waiting  = 1'b1;
+        if (seed_waiting)
+          error({operation, ": seed before the record of the seed before"});
+        seed_waiting = 1'b1;
       end
       default: begin
         if (sweep_open)
@@ -336,6 +335,9 @@
   // ----------------------------------------------------------------
   function automatic void take_store();
     if (bld_start) begin
+      if (seed_waiting || sweep_open || queries_open > 0)
+        error($sformatf("bld_start with operations open: %0d queries, sweep %0d, seed %0d", queries_open,
+                        sweep_open, seed_waiting));
       clear_frame();
       if (bld_valid) begin
         slot_code[0] = bld_point;
diff -ru a/tb/orc_tile_tb.sv b/tb/orc_tile_tb.sv
--- a/tb/orc_tile_tb.sv	2026-12-23 17:41:55.001912368 +0000
+++ b/tb/orc_tile_tb.sv	2026-12-23 17:41:55.003292771 +0000
@@ -16,6 +16,8 @@
   localparam int PRINT_LIMIT    = 40;
   localparam int FILL_POINTS    = TILE_SLOTS + 6;
   localparam int RADIUS         = 30;
+  localparam int SEED_FRAMES    = 24;
+  localparam int SEED_REACH     = 8;
 
   // ----------------------------------------------------------------
   // Clock, reset and ports
@@ -242,6 +244,8 @@
   logic [1:0]        got_kind  [$];
   logic [CODE_W-1:0] got_point [$];
   logic [SLOT_W-1:0] got_slot  [$];
+  longint            got_cycle [$];
+  longint            record_cycle = 0;
   longint            records_taken = 0;
   longint            credits_given = 0;
   longint            credit_due [$];
@@ -275,6 +279,7 @@
         got_kind.push_back(res_kind);
         got_point.push_back(res_point);
         got_slot.push_back(res_slot);
+        got_cycle.push_back(cycle);
         credit_due.push_back(cycle + 1 + ((random_below(40) == 0) ? 30 : random_below(5)));
       end
     end
@@ -333,6 +338,12 @@
   task automatic send_op(input logic [1:0] op, input logic [CODE_W-1:0] point, input int label, input bit owner,
                          input int slot);
     next_edge();
+    send_now(op, point, label, owner, slot);
+  endtask
+
+  // Sampled by the tile at the next edge
+  task automatic send_now(input logic [1:0] op, input logic [CODE_W-1:0] point, input int label, input bit owner,
+                          input int slot);
     qry_valid = 1'b1;
     qry_op    = op;
     qry_point = point;
@@ -361,6 +372,7 @@
     kind  = got_kind.pop_front();
     point = got_point.pop_front();
     slot  = int'(got_slot.pop_front());
+    record_cycle = got_cycle.pop_front();
   endtask
 
   task automatic build_frame();
@@ -404,17 +416,166 @@
   endtask
 
   // ----------------------------------------------------------------
+  // Seeds and queries against the claims of the frame
+  // ----------------------------------------------------------------
+  // A seed advances the seed pointer over claimed slots and claims the first unclaimed one, and with none left
+  // returns the no-seed record (interface section 6.3).
+  bit claimed [$];
+  int seed_pointer = 0;
+  int seeds_sent = 0;
+  int seeds_at_once = 0;
+  int seeds_near_end = 0;
+  int seeds_after_none = 0;
+  int seeds_wrong = 0;
+  int seeds_false_none = 0;
+
+  function automatic void clear_seed_counts();
+    seeds_sent       = 0;
+    seeds_at_once    = 0;
+    seeds_near_end   = 0;
+    seeds_after_none = 0;
+    seeds_wrong      = 0;
+    seeds_false_none = 0;
+  endfunction
+
+  function automatic string seed_faults();
+    if (seeds_wrong == 0 && seeds_false_none == 0)
+      return "";
+    return $sformatf(", %0d wrong seed records, %0d false no-seed records", seeds_wrong, seeds_false_none);
+  endfunction
+
+  function automatic void clear_claims();
+    claimed.delete();
+    foreach (slots[i])
+      claimed.push_back(1'b0);
+    seed_pointer = 0;
+  endfunction
+
+  function automatic int first_unclaimed();
+    while (seed_pointer < slots.size() && claimed[seed_pointer])
+      seed_pointer++;
+    return seed_pointer;
+  endfunction
+
+  // A seed follows the record before it (kind and slot) after delay idle edges, so with delay 0 the tile takes
+  // it at the first edge after that record. A delay below 0 follows no record. A seed after a seed record within
+  // SEED_REACH slots of the end, with slots left, is counted as near the end.
+  task automatic seed_op(input int label, input int delay, inout logic [1:0] kind, inout int slot);
+    logic [CODE_W-1:0] point;
+    int                expected;
+
+    if (delay >= 0) begin
+      wait_cycles(delay);
+      if (cycle != record_cycle + 1 + delay)
+        fail($sformatf("seed %0d sent %0d cycles after the record before it, not %0d", label, cycle - record_cycle,
+                       delay + 1));
+      if (kind == RES_SEED && slots.size() - slot <= SEED_REACH && first_unclaimed() < slots.size())
+        seeds_near_end++;
+      if (kind == RES_NOSEED)
+        seeds_after_none++;
+      seeds_at_once += (delay == 0);
+      send_now(OP_SEED, random_code(), label % 4096, 1'(next_random()), random_below(TILE_SLOTS));
+    end else begin
+      send_op(OP_SEED, random_code(), label % 4096, 1'(next_random()), random_below(TILE_SLOTS));
+    end
+    seeds_sent++;
+
+    next_record(kind, point, slot);
+    expected = first_unclaimed();
+    if (expected == slots.size()) begin
+      if (kind != RES_NOSEED || slot != 0 || point !== '0) begin
+        fail($sformatf("seed %0d: kind %0d slot %0d point %012h with every slot claimed, expected the no-seed record",
+                       label, kind, slot, point));
+        seeds_wrong++;
+      end
+    end else if (kind == RES_NOSEED) begin
+      fail($sformatf("seed %0d: no-seed record with slot %0d unclaimed", label, expected));
+      seeds_false_none++;
+    end else if (kind != RES_SEED || slot != expected || point !== slots[expected]) begin
+      fail($sformatf("seed %0d: kind %0d slot %0d point %012h, expected slot %0d point %012h", label, kind, slot,
+                     point, expected, slots[expected]));
+      seeds_wrong++;
+    end
+    if (kind == RES_SEED && slot < slots.size())
+      claimed[slot] = 1'b1;
+  endtask
+
+  // A query at a stored point claims exactly the unclaimed points within the radius
+  task automatic query_op(input int centre, input int label, input bit owner);
+    bit                wanted [$];
+    int                left;
+    logic [1:0]        kind;
+    logic [CODE_W-1:0] point;
+    int                slot;
+
+    left = 0;
+    foreach (slots[i]) begin
+      wanted.push_back(!claimed[i] && in_radius(slots[i], slots[centre]));
+      left += wanted[i];
+    end
+    send_op(OP_QUERY, slots[centre], label % 4096, owner, owner ? centre : random_below(TILE_SLOTS));
+    while (1) begin
+      next_record(kind, point, slot);
+      if (kind == RES_DONE) begin
+        if (slot != 0 || point !== '0)
+          fail($sformatf("query of slot %0d: done record with slot %0d point %012h", centre, slot, point));
+        break;
+      end
+      if (kind != RES_POINT || slot >= slots.size() || point !== slots[slot] || !wanted[slot]) begin
+        fail($sformatf("query of slot %0d: kind %0d slot %0d point %012h is not an unclaimed point in the radius",
+                       centre, kind, slot, point));
+      end else begin
+        wanted[slot]  = 1'b0;
+        claimed[slot] = 1'b1;
+        left--;
+      end
+    end
+    if (left != 0)
+      fail($sformatf("query of slot %0d: %0d unclaimed points in the radius not returned", centre, left));
+  endtask
+
+  // Seeds, each after the record before it, until extra + 1 no-seed records in a row. With late set, one seed in
+  // four waits one to three cycles.
+  task automatic seed_until_none(inout int label, input int query_share, input int extra, input bit late);
+    logic [1:0] kind;
+    int         slot;
+    int         nones;
+    int         limit;
+
+    nones = 0;
+    limit = 2 * slots.size() + extra + 8;
+    seed_op(label, -1, kind, slot);
+    while (1) begin
+      label++;
+      nones = (kind == RES_NOSEED) ? nones + 1 : 0;
+      if (nones == extra + 1)
+        break;
+      if (--limit == 0) begin
+        fail($sformatf("no run of no-seed records after %0d seeds", 2 * slots.size() + extra + 8));
+        break;
+      end
+      if (kind == RES_SEED && slot < slots.size() && random_below(3) < query_share) begin
+        query_op(slot, label - 1, 1'b1);
+        kind = RES_DONE;
+      end
+      seed_op(label, (late && random_below(4) == 0) ? 1 + random_below(3) : 0, kind, slot);
+    end
+    if (first_unclaimed() < slots.size())
+      fail($sformatf("seeds ended with slot %0d unclaimed", first_unclaimed()));
+  endtask
+
+  // ----------------------------------------------------------------
   // Store past 1,024 points, build, and one seed a slot
   // ----------------------------------------------------------------
   // With with_query each seed is followed by its own query, as at the top. The points lie far apart, so that
-  // query returns its done record alone. Without it each seed follows the record of the one before at once.
+  // query returns its done record alone. Without it each seed reaches the tile at the first edge after the
+  // record before it, and two more follow the no-seed record.
   task automatic test_fill(input bit with_query);
     logic [CODE_W-1:0] codes [$];
     logic [1:0]        kind;
     logic [CODE_W-1:0] point;
     int                slot;
     int                errors_before;
-    string             order;
 
     errors_before = errors;
     for (int i = 0; i < FILL_POINTS; i++)
@@ -431,26 +592,37 @@
     for (int i = 0; i < TILE_SLOTS; i++)
       slots.push_back(codes[i]);
     build_order();
-    for (int label = 0; label <= TILE_SLOTS; label++) begin
-      send_op(OP_SEED, random_code(), label % 4096, 1'(next_random()), random_below(TILE_SLOTS));
-      next_record(kind, point, slot);
-      if (label < TILE_SLOTS) begin
-        if (kind != RES_SEED || slot != label || point !== slots[label])
-          fail($sformatf("seed %0d: kind %0d slot %0d point %012h, expected slot %0d point %012h", label, kind,
-                         slot, point, label, slots[label]));
-      end else if (kind != RES_NOSEED || slot != 0 || point !== '0) begin
-        fail($sformatf("last seed: kind %0d slot %0d point %012h, expected the no-seed record", kind, slot,
-                       point));
-      end
-      if (with_query && kind == RES_SEED) begin
-        send_op(OP_QUERY, point, label % 4096, 1'b1, slot);
+    if (with_query) begin
+      for (int label = 0; label <= TILE_SLOTS; label++) begin
+        send_op(OP_SEED, random_code(), label % 4096, 1'(next_random()), random_below(TILE_SLOTS));
         next_record(kind, point, slot);
-        if (kind != RES_DONE || slot != 0 || point !== '0)
-          fail($sformatf("query of seed %0d: kind %0d slot %0d, expected the done record alone", label, kind, slot));
+        if (label < TILE_SLOTS) begin
+          if (kind != RES_SEED || slot != label || point !== slots[label])
+            fail($sformatf("seed %0d: kind %0d slot %0d point %012h, expected slot %0d point %012h", label, kind,
+                           slot, point, label, slots[label]));
+        end else if (kind != RES_NOSEED || slot != 0 || point !== '0) begin
+          fail($sformatf("last seed: kind %0d slot %0d point %012h, expected the no-seed record", kind, slot,
+                         point));
+        end
+        if (kind == RES_SEED) begin
+          send_op(OP_QUERY, point, label % 4096, 1'b1, slot);
+          next_record(kind, point, slot);
+          if (kind != RES_DONE || slot != 0 || point !== '0)
+            fail($sformatf("query of seed %0d: kind %0d slot %0d, expected the done record alone", label, kind,
+                           slot));
+        end
       end
+      report("seeds in slot order after the build", errors_before, $sformatf("%0d seeds, each with its query",
+                                                                           TILE_SLOTS));
+    end else begin
+      int label;
+      label = 0;
+      clear_claims();
+      clear_seed_counts();
+      seed_until_none(label, 0, 2, 1'b0);
+      report("seeds in slot order after the build", errors_before,
+             $sformatf("%0d seeds, each at once%s", seeds_sent, seed_faults()));
     end
-    order = with_query ? "each with its query" : "back to back";
-    report("seeds in slot order after the build", errors_before, $sformatf("%0d seeds, %s", TILE_SLOTS, order));
 
     // a reset with the tile full
     errors_before = errors;
@@ -592,6 +764,52 @@
   endtask
 
   // ----------------------------------------------------------------
+  // Small frames, seeds back to back
+  // ----------------------------------------------------------------
+  // Points in blobs of a few radii and alone. Queries claim some points before the first seed, and in two
+  // frames of three some seeds are followed by their query, so that seeds find the last unclaimed slots near
+  // the end of the frame with claimed ones between them.
+  task automatic test_seed_frames();
+    logic [CODE_W-1:0] codes [$];
+    int                label;
+    int                errors_before;
+
+    errors_before = errors;
+    label         = 0;
+    clear_seed_counts();
+    for (int frame = 0; frame < SEED_FRAMES; frame++) begin
+      codes.delete();
+      repeat (1 + random_below(6)) begin
+        int centre [0:2];
+        int size;
+        for (int axis = 0; axis < 3; axis++)
+          centre[axis] = 200 + random_below(65000);
+        size = 2 + random_below(10);
+        repeat (size)
+          codes.push_back(interleave(16'(centre[0] + random_below(41) - 20), 16'(centre[1] + random_below(41) - 20),
+                                     16'(centre[2] + random_below(41) - 20)));
+      end
+      repeat (2 + random_below(16))
+        codes.push_back(random_code());
+      load_frame(codes, 1'(next_random()));
+      build_frame();
+      slots = codes;
+      build_order();
+      clear_claims();
+      repeat (random_below(4))
+        query_op(random_below(slots.size()), label++, 1'b0);
+      seed_until_none(label, frame % 3, random_below(3), 1'b1);
+
+      // A tile that answered a seed too early may still be searching, and the stores of the next frame must not
+      // meet its leaf reads (the tile asserts that they never do).
+      wait_cycles(slots.size() + 16);
+    end
+    report("seeds back to back in small frames", errors_before,
+           $sformatf("%0d frames, %0d seeds, %0d at once, %0d near the end, %0d after a no-seed%s", SEED_FRAMES,
+                     seeds_sent, seeds_at_once, seeds_near_end, seeds_after_none, seed_faults()));
+  endtask
+
+  // ----------------------------------------------------------------
   // Run
   // ----------------------------------------------------------------
   initial begin
@@ -620,6 +838,7 @@
       test_cluster();
     end else if (test_name == "seeds_back_to_back") begin
       test_fill(1'b0);
+      test_seed_frames();
     end else begin
       fail({"unknown test ", test_name});
     end
