// ============================================================================
// orc_tile_tb.sv : self-checking testbench of the search tile
// ============================================================================

`timescale 1ns/1ps

module orc_tile_tb;

  import orc_pkg::*;

  // ----------------------------------------------------------------
  // Bench constants
  // ----------------------------------------------------------------
  localparam int RECORD_TIMEOUT = 20000;
  localparam int BUILD_TIMEOUT  = 200000;
  localparam int PRINT_LIMIT    = 40;
  localparam int FILL_POINTS    = TILE_SLOTS + 6;
  localparam int RADIUS         = 30;

  // ----------------------------------------------------------------
  // Clock, reset and ports
  // ----------------------------------------------------------------
  real  clk_period = 8.7;
  logic clk        = 1'b0;
  logic rst_n      = 1'b1;

  logic                bld_start     = 1'b0;
  logic                bld_valid     = 1'b0;
  logic [CODE_W-1:0]   bld_point     = '0;
  logic                qry_valid     = 1'b0;
  logic [1:0]          qry_op        = '0;
  logic [CODE_W-1:0]   qry_point     = '0;
  logic [LABEL_W-1:0]  qry_label     = '0;
  logic                qry_owner     = 1'b0;
  logic [SLOT_W-1:0]   qry_slot      = '0;
  logic                res_valid;
  logic [1:0]          res_kind;
  logic [CODE_W-1:0]   res_point;
  logic [SLOT_W-1:0]   res_slot;
  logic                res_credit    = 1'b0;
  logic [RADIUS_W-1:0] cfg_radius    = RADIUS_W'(RADIUS);
  logic [RSQ_W-1:0]    cfg_radius_sq = RSQ_W'(RADIUS * RADIUS);
  logic [COUNT_W-1:0]  sts_count;
  logic                sts_full;
  logic                sts_build_done;
  logic [3:0]          scan_out;

  orc_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bld_start      (bld_start),
    .bld_valid      (bld_valid),
    .bld_point      (bld_point),
    .qry_valid      (qry_valid),
    .qry_op         (qry_op),
    .qry_point      (qry_point),
    .qry_label      (qry_label),
    .qry_owner      (qry_owner),
    .qry_slot       (qry_slot),
    .res_valid      (res_valid),
    .res_kind       (res_kind),
    .res_point      (res_point),
    .res_slot       (res_slot),
    .res_credit     (res_credit),
    .cfg_radius     (cfg_radius),
    .cfg_radius_sq  (cfg_radius_sq),
    .sts_count      (sts_count),
    .sts_full       (sts_full),
    .sts_build_done (sts_build_done),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Run state and reporting
  // ----------------------------------------------------------------
  string       test_name = "tile";
  int unsigned random_state = 32'h7f4a_7c15;
  longint      cycle = 0;
  int          errors = 0;
  int          checks = 0;
  bit          started = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int bound);
    return (bound <= 1) ? 0 : int'(next_random() % bound);
  endfunction

  function automatic logic [CODE_W-1:0] random_code();
    return {16'(next_random()), 32'(next_random())};
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("FAIL  cycle %0d  %s", cycle, message);
    else if (errors == PRINT_LIMIT + 1)
      $display("FAIL  further failures not printed");
  endfunction

  function automatic void report(string name, int errors_before, string detail);
    string padded;
    padded = name;
    while (padded.len() < 36)
      padded = {padded, " "};
    checks++;
    $display("check %s %s  %s", padded, (errors == errors_before) ? "pass" : "FAIL", detail);
  endfunction

  task automatic finish_run();
    $display("summary %0d checks, %0d failures, %0d cycles", checks, errors, cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Point codes
  // ----------------------------------------------------------------
  function automatic logic [CODE_W-1:0] interleave(input logic [15:0] ux, input logic [15:0] uy,
                                                   input logic [15:0] uz);
    logic [CODE_W-1:0] code;
    for (int i = 0; i < 16; i++) begin
      code[3 * i]     = ux[i];
      code[3 * i + 1] = uy[i];
      code[3 * i + 2] = uz[i];
    end
    return code;
  endfunction

  function automatic int axis_of(input logic [CODE_W-1:0] code, input int axis);
    logic [15:0] value;
    for (int i = 0; i < 16; i++)
      value[i] = code[3 * i + axis];
    return int'(value);
  endfunction

  function automatic bit in_radius(input logic [CODE_W-1:0] a, input logic [CODE_W-1:0] b);
    int distance [0:2];
    int sum;
    sum = 0;
    for (int axis = 0; axis < 3; axis++) begin
      distance[axis] = axis_of(a, axis) - axis_of(b, axis);
      if (distance[axis] > RADIUS || distance[axis] < -RADIUS)
        return 1'b0;
      sum += distance[axis] * distance[axis];
    end
    return sum <= RADIUS * RADIUS;
  endfunction

  // ----------------------------------------------------------------
  // Slot order after the build (interface section 7)
  // ----------------------------------------------------------------
  logic [CODE_W-1:0] slots [$];

  function automatic int child_of(input logic [CODE_W-1:0] code, input int level);
    return int'(code[3 * (15 - level) +: 3]);
  endfunction

  function automatic void build_order();
    int entry_level [$];
    int entry_low   [$];
    int entry_high  [$];
    int next_free;

    entry_level.push_back(0);
    entry_low.push_back(0);
    entry_high.push_back(slots.size());
    next_free = 1;
    for (int entry = 0; entry < entry_level.size(); entry++) begin
      int level;
      int low;
      int high;
      int occupied;
      int count [8];
      int start [8];
      int next  [8];

      level = entry_level[entry];
      low   = entry_low[entry];
      high  = entry_high[entry];
      if (high - low <= BUCKET || level == LEVELS)
        continue;

      for (int c = 0; c < 8; c++)
        count[c] = 0;
      for (int slot = low; slot < high; slot++)
        count[child_of(slots[slot], level)]++;
      occupied = 0;
      for (int c = 0; c < 8; c++)
        occupied += (count[c] != 0);
      if (next_free + occupied > TILE_NODES)
        continue;

      start[0] = low;
      for (int c = 1; c < 8; c++)
        start[c] = start[c - 1] + count[c - 1];
      for (int c = 0; c < 8; c++)
        next[c] = start[c];
      for (int c = 0; c < 8; c++) begin
        while (next[c] < start[c] + count[c]) begin
          logic [CODE_W-1:0] point;
          logic [CODE_W-1:0] displaced;
          int                child;
          point = slots[next[c]];
          while (child_of(point, level) != c) begin
            child              = child_of(point, level);
            displaced          = slots[next[child]];
            slots[next[child]] = point;
            next[child]++;
            point = displaced;
          end
          slots[next[c]] = point;
          next[c]++;
        end
      end

      for (int c = 0; c < 8; c++) begin
        if (count[c] != 0) begin
          entry_level.push_back(level + 1);
          entry_low.push_back(start[c]);
          entry_high.push_back(start[c] + count[c]);
        end
      end
      next_free += occupied;
    end
  endfunction

  // ----------------------------------------------------------------
  // Output monitor
  // ----------------------------------------------------------------
  logic [1:0]        got_kind  [$];
  logic [CODE_W-1:0] got_point [$];
  logic [SLOT_W-1:0] got_slot  [$];
  longint            records_taken = 0;
  longint            credits_given = 0;
  longint            credit_due [$];
  bit                credits_held = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (started && (res_valid !== 1'b0 || res_kind !== '0 || res_point !== '0 || res_slot !== '0 ||
                      sts_count !== '0 || sts_full !== 1'b0 || sts_build_done !== 1'b0))
        fail($sformatf("outputs in reset: res_valid %b sts_count %0d sts_full %b sts_build_done %b", res_valid,
                       sts_count, sts_full, sts_build_done));
      records_taken = 0;
      credits_given = 0;
      credit_due.delete();
    end else if (started) begin
      if ($isunknown({res_valid, sts_count, sts_full, sts_build_done}))
        fail("an output is unknown");
      if (sts_full !== (sts_count == COUNT_W'(TILE_SLOTS)))
        fail($sformatf("sts_full %b with sts_count %0d", sts_full, sts_count));
      if (sts_count > COUNT_W'(TILE_SLOTS))
        fail($sformatf("sts_count %0d over %0d", sts_count, TILE_SLOTS));
      if (bld_start) begin
        records_taken = 0;
        credits_given = 0;
        credit_due.delete();
      end
      if (res_valid === 1'b1) begin
        records_taken++;
        if (records_taken > RESULT_DEPTH + credits_given)
          fail($sformatf("record %0d with %0d credits given", records_taken, credits_given));
        got_kind.push_back(res_kind);
        got_point.push_back(res_point);
        got_slot.push_back(res_slot);
        credit_due.push_back(cycle + 1 + ((random_below(40) == 0) ? 30 : random_below(5)));
      end
    end
    cycle++;
  end

  // One credit a cycle at most, never in the cycle of bld_start
  always @(posedge clk) begin
    #(clk_period / 4.0);
    if (rst_n && !credits_held && !bld_start && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      res_credit = 1'b1;
      credits_given++;
    end else begin
      res_credit = 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Drivers
  // ----------------------------------------------------------------
  task automatic next_edge();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_edge();
  endtask

  // bld_start alone, or with the first point, then the points with gaps
  task automatic load_frame(input logic [CODE_W-1:0] codes [$], input bit with_start);
    int index;
    bit offer;

    while (credit_due.size() > 0) next_edge();
    next_edge();
    bld_start = 1'b1;
    bld_valid = with_start;
    bld_point = with_start ? codes[0] : random_code();
    next_edge();
    bld_start = 1'b0;
    index = with_start ? 1 : 0;
    while (index < codes.size()) begin
      offer     = random_below(100) >= 20;
      bld_valid = offer;
      bld_point = offer ? codes[index] : random_code();
      next_edge();
      if (offer)
        index++;
    end
    bld_valid = 1'b0;
    bld_point = random_code();
  endtask

  task automatic send_op(input logic [1:0] op, input logic [CODE_W-1:0] point, input int label, input bit owner,
                         input int slot);
    next_edge();
    qry_valid = 1'b1;
    qry_op    = op;
    qry_point = point;
    qry_label = LABEL_W'(label);
    qry_owner = owner;
    qry_slot  = SLOT_W'(slot);
    next_edge();
    qry_valid = 1'b0;
    qry_op    = 2'(next_random());
    qry_point = random_code();
    qry_label = LABEL_W'(next_random());
    qry_owner = 1'(next_random());
    qry_slot  = SLOT_W'(next_random());
  endtask

  task automatic next_record(output logic [1:0] kind, output logic [CODE_W-1:0] point, output int slot);
    int waited;
    waited = 0;
    while (got_kind.size() == 0) begin
      next_edge();
      if (++waited > RECORD_TIMEOUT) begin
        fail($sformatf("no result record within %0d cycles", RECORD_TIMEOUT));
        finish_run();
      end
    end
    kind  = got_kind.pop_front();
    point = got_point.pop_front();
    slot  = int'(got_slot.pop_front());
  endtask

  task automatic build_frame();
    int waited;
    wait_cycles(4);
    if (sts_build_done !== 1'b0)
      fail("sts_build_done high before the build");
    send_op(OP_BUILD, random_code(), 0, 1'b0, 0);
    waited = 0;
    while (sts_build_done !== 1'b1) begin
      next_edge();
      if (++waited > BUILD_TIMEOUT) begin
        fail($sformatf("no sts_build_done within %0d cycles", BUILD_TIMEOUT));
        finish_run();
      end
    end
  endtask

  task automatic reset_tile(input int length);
    next_edge();
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // From a random start the synchronizer can already hold 0, and then no falling edge reaches the flops. The
  // reset is released until the synchronizer has risen and asserted again before the next edge.
  task automatic power_on_reset();
    #0.5;
    rst_n = 1'b0;
    next_edge();
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #(clk_period / 4.0);
    rst_n   = 1'b0;
    started = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // ----------------------------------------------------------------
  // Store past 1,024 points, build, and one seed a slot
  // ----------------------------------------------------------------
  // With with_query each seed is followed by its own query, as at the top. The points lie far apart, so that
  // query returns its done record alone. Without it each seed follows the record of the one before at once.
  task automatic test_fill(input bit with_query);
    logic [CODE_W-1:0] codes [$];
    logic [1:0]        kind;
    logic [CODE_W-1:0] point;
    int                slot;
    int                errors_before;
    string             order;

    errors_before = errors;
    for (int i = 0; i < FILL_POINTS; i++)
      codes.push_back(random_code());
    load_frame(codes, 1'b0);
    wait_cycles(4);
    if (sts_count !== COUNT_W'(TILE_SLOTS) || sts_full !== 1'b1)
      fail($sformatf("sts_count %0d sts_full %b after %0d points", sts_count, sts_full, FILL_POINTS));
    report("store stops at 1,024 points", errors_before, $sformatf("%0d points sent", FILL_POINTS));

    errors_before = errors;
    build_frame();
    slots.delete();
    for (int i = 0; i < TILE_SLOTS; i++)
      slots.push_back(codes[i]);
    build_order();
    for (int label = 0; label <= TILE_SLOTS; label++) begin
      send_op(OP_SEED, random_code(), label % 4096, 1'(next_random()), random_below(TILE_SLOTS));
      next_record(kind, point, slot);
      if (label < TILE_SLOTS) begin
        if (kind != RES_SEED || slot != label || point !== slots[label])
          fail($sformatf("seed %0d: kind %0d slot %0d point %012h, expected slot %0d point %012h", label, kind,
                         slot, point, label, slots[label]));
      end else if (kind != RES_NOSEED || slot != 0 || point !== '0) begin
        fail($sformatf("last seed: kind %0d slot %0d point %012h, expected the no-seed record", kind, slot,
                       point));
      end
      if (with_query && kind == RES_SEED) begin
        send_op(OP_QUERY, point, label % 4096, 1'b1, slot);
        next_record(kind, point, slot);
        if (kind != RES_DONE || slot != 0 || point !== '0)
          fail($sformatf("query of seed %0d: kind %0d slot %0d, expected the done record alone", label, kind, slot));
      end
    end
    order = with_query ? "each with its query" : "back to back";
    report("seeds in slot order after the build", errors_before, $sformatf("%0d seeds, %s", TILE_SLOTS, order));

    // a reset with the tile full
    errors_before = errors;
    reset_tile(12);
    if (sts_count !== '0 || sts_full !== 1'b0 || sts_build_done !== 1'b0)
      fail("status not cleared by the reset");
    report("reset of a full tile", errors_before, "outputs low from the first edge");
  endtask

  // ----------------------------------------------------------------
  // Clustering of one frame in one tile, with a sweep after every seed
  // ----------------------------------------------------------------
  task automatic test_cluster();
    logic [CODE_W-1:0] codes [$];
    int                cluster_of [$];
    bit                expanded [$];
    int                frontier [$];
    int                centres [$];
    logic [1:0]        kind;
    logic [CODE_W-1:0] point;
    int                slot;
    int                label;
    int                in_flight;
    int                errors_before;
    int                swept;

    // blobs of points within a few radii, and isolated points
    errors_before = errors;
    for (int blob = 0; blob < 5; blob++) begin
      int centre [0:2];
      for (int axis = 0; axis < 3; axis++)
        centre[axis] = 200 + random_below(65000);
      for (int i = 0; i < 16; i++)
        codes.push_back(interleave(16'(centre[0] + random_below(50) - 25), 16'(centre[1] + random_below(50) - 25),
                                   16'(centre[2] + random_below(50) - 25)));
    end
    for (int i = 0; i < 8; i++)
      codes.push_back(random_code());
    load_frame(codes, 1'b1);
    wait_cycles(4);
    if (sts_count !== COUNT_W'(codes.size()) || sts_full !== 1'b0)
      fail($sformatf("sts_count %0d after %0d points with the first in the cycle of bld_start", sts_count,
                     codes.size()));
    build_frame();
    slots = codes;
    build_order();
    foreach (slots[i]) begin
      cluster_of.push_back(-1);
      expanded.push_back(1'b0);
    end
    report("store from the cycle of bld_start", errors_before, $sformatf("%0d points", codes.size()));

    errors_before = errors;
    swept = 0;
    label = 0;
    while (1) begin
      int first;
      send_op(OP_SEED, random_code(), label, 1'b0, 0);
      next_record(kind, point, slot);
      first = -1;
      foreach (cluster_of[i])
        if (first < 0 && cluster_of[i] < 0)
          first = i;
      if (first < 0) begin
        if (kind != RES_NOSEED || slot != 0 || point !== '0)
          fail($sformatf("kind %0d slot %0d point %012h with every point claimed", kind, slot, point));
        break;
      end
      if (kind != RES_SEED || slot != first || point !== slots[first]) begin
        fail($sformatf("seed %0d: kind %0d slot %0d point %012h, expected slot %0d point %012h", label, kind, slot,
                       point, first, slots[first]));
        break;
      end
      cluster_of[first] = label;
      frontier.delete();
      centres.delete();
      frontier.push_back(first);
      in_flight = 0;

      while (frontier.size() > 0 || in_flight > 0) begin
        if (frontier.size() > 0 && in_flight < QUERY_CONTEXTS && !(centres.size() == 1 && in_flight > 0)) begin
          slot = frontier.pop_front();
          send_op(OP_QUERY, slots[slot], label, 1'b1, slot);
          expanded[slot] = 1'b1;
          centres.push_back(slot);
          in_flight++;
          continue;
        end
        next_record(kind, point, slot);
        if (kind == RES_DONE) begin
          if (slot != 0 || point !== '0)
            fail($sformatf("done record with slot %0d point %012h", slot, point));
          in_flight--;
        end else if (kind != RES_POINT || slot >= slots.size() || point !== slots[slot] || cluster_of[slot] >= 0) begin
          fail($sformatf("cluster %0d: kind %0d slot %0d point %012h is not an unclaimed point", label, kind, slot,
                         point));
        end else begin
          bit near;
          near = 1'b0;
          foreach (centres[i])
            near |= in_radius(point, slots[centres[i]]);
          if (!near)
            fail($sformatf("cluster %0d: slot %0d is outside the radius of every query", label, slot));
          cluster_of[slot] = label;
          frontier.push_back(slot);
        end

        // after the seed's own query: its points claimed and not yet expanded, in slot order
        if (centres.size() == 1 && in_flight == 0) begin
          int expected [$];
          foreach (slots[i])
            if (cluster_of[i] >= 0 && !expanded[i])
              expected.push_back(i);
          send_op(OP_SWEEP, random_code(), 0, 1'b0, 0);
          foreach (expected[i]) begin
            next_record(kind, point, slot);
            if (kind != RES_POINT || slot != expected[i] || point !== slots[expected[i]])
              fail($sformatf("sweep: kind %0d slot %0d, expected slot %0d", kind, slot, expected[i]));
          end
          next_record(kind, point, slot);
          if (kind != RES_DONE)
            fail($sformatf("sweep: kind %0d slot %0d, expected the done record", kind, slot));
          swept += expected.size();
        end
      end
      label++;
    end

    // clusters are the components under the radius
    foreach (slots[i]) begin
      if (cluster_of[i] < 0)
        fail($sformatf("slot %0d never claimed", i));
      for (int j = i + 1; j < slots.size(); j++)
        if (in_radius(slots[i], slots[j]) && cluster_of[i] != cluster_of[j])
          fail($sformatf("slots %0d and %0d within the radius in clusters %0d and %0d", i, j, cluster_of[i],
                         cluster_of[j]));
    end
    report("clusters of one tile", errors_before, $sformatf("%0d clusters, %0d points swept", label, swept));
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------
  initial begin
    int unsigned seed;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 32'h9e37_79b9 + 32'h0bad_5eed;
    for (int i = 0; i < 8; i++)
      void'(next_random());
    $display("run %s, clk %0.3f ns", test_name, clk_period);

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(2000000.0 * clk_period);
        fail("watchdog: run over 2,000,000 cycles");
        finish_run();
      end
    join_none

    power_on_reset();
    if (test_name == "tile") begin
      test_fill(1'b1);
      test_cluster();
    end else if (test_name == "seeds_back_to_back") begin
      test_fill(1'b0);
    end else begin
      fail({"unknown test ", test_name});
    end
    wait_cycles(20);
    finish_run();
  end

endmodule
