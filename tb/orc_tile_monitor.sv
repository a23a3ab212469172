// ============================================================================
// orc_tile_monitor.sv : port checks at every search tile
// ============================================================================

`timescale 1ns/1ps

// Instanced beside every tile by tb/orc_top_ports.sv in the tile's bench, and
// bound into every orc_tile by tb/orc_tile_bind.sv in the top's own port
// check. Failures count as the bench's own, through orc_tb.fail.
module orc_tile_monitor
  import orc_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                bld_start,
  input logic                bld_valid,
  input logic [CODE_W-1:0]   bld_point,
  input logic                qry_valid,
  input logic [1:0]          qry_op,
  input logic [CODE_W-1:0]   qry_point,
  input logic                qry_owner,
  input logic [SLOT_W-1:0]   qry_slot,
  input logic                res_valid,
  input logic [1:0]          res_kind,
  input logic [CODE_W-1:0]   res_point,
  input logic [SLOT_W-1:0]   res_slot,
  input logic                res_credit,
  input logic [COUNT_W-1:0]  sts_count,
  input logic                sts_full,
  input logic                sts_build_done
);

  // The status outputs lag a store by three edges (input register, count, output register).
  localparam int SETTLE = 3;

  string  tile_name = "";
  bit     armed     = 1'b0;
  bit     in_reset  = 1'b0;
  int     failures  = 0;
  int     builds    = 0;
  int     seeds     = 0;
  longint settled   = 0;
  longint taken     = 0;

  // Slots of the frame: store order, then the order of the build
  logic [CODE_W-1:0] slot_code [TILE_SLOTS];
  bit                claimed   [TILE_SLOTS];
  bit                expanded  [TILE_SLOTS];
  int                stored = 0;
  int                settle = 0;
  bit                build_sent = 1'b0;
  bit                built = 1'b0;
  int                seed_floor = 0;

  // Operations in flight
  int     queries_open = 0;
  bit     sweep_open   = 1'b0;
  int     sweep_left [$];
  bit     seed_waiting = 1'b0;
  bit     seed_unserved = 1'b0;
  longint records = 0;
  longint credits = 0;

  // tile instance path below the bench's dut, for messages
  initial begin
    string path;
    int    first;
    int    last;
    path  = $sformatf("%m");
    first = 0;
    last  = path.len() - 1;
    for (int i = 0; i + 11 <= path.len(); i++)
      if (path.substr(i, i + 10) == "orc_tb.dut.")
        first = i + 11;
    for (int i = path.len() - 13; i >= 0; i--)
      if (path.substr(i, i + 12) == ".tile_monitor") begin
        last = i - 1;
        break;
      end
    tile_name = path.substr(first, last);
  end

  final
    $display("tile ports %s %s  %0d builds, %0d seeds, %0d records, %0d settled status checks", tile_name,
             (failures == 0) ? "pass" : "FAIL", builds, seeds, taken, settled);

  function automatic void error(string message);
    failures++;
    orc_tb.fail({tile_name, ": ", message});
  endfunction

  function automatic void clear_frame();
    stored        = 0;
    settle        = 0;
    build_sent    = 1'b0;
    built         = 1'b0;
    seed_floor    = 0;
    queries_open  = 0;
    sweep_open    = 1'b0;
    seed_waiting  = 1'b0;
    seed_unserved = 1'b0;
    records       = 0;
    credits       = 0;
    sweep_left.delete();
    for (int slot = 0; slot < TILE_SLOTS; slot++) begin
      claimed[slot]  = 1'b0;
      expanded[slot] = 1'b0;
    end
  endfunction

  // ----------------------------------------------------------------
  // Slot order after the build (interface section 7)
  // ----------------------------------------------------------------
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
    entry_high.push_back(stored);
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
        count[child_of(slot_code[slot], level)]++;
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
          point = slot_code[next[c]];
          while (child_of(point, level) != c) begin
            child                  = child_of(point, level);
            displaced              = slot_code[next[child]];
            slot_code[next[child]] = point;
            next[child]++;
            point = displaced;
          end
          slot_code[next[c]] = point;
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

  function automatic bit holds(input logic [SLOT_W-1:0] slot, input logic [CODE_W-1:0] code);
    return build_sent && int'(slot) < stored && slot_code[slot] == code;
  endfunction

  function automatic int first_unclaimed();
    while (seed_floor < stored && claimed[seed_floor])
      seed_floor++;
    return seed_floor;
  endfunction

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------
  function automatic void check_status();
    if (sts_count > COUNT_W'(TILE_SLOTS))
      error($sformatf("sts_count %0d over %0d", sts_count, TILE_SLOTS));
    if (sts_full !== (sts_count == COUNT_W'(TILE_SLOTS)))
      error($sformatf("sts_full %b with sts_count %0d", sts_full, sts_count));
    if (settle >= SETTLE) begin
      settled++;
      if (sts_count != COUNT_W'(stored))
        error($sformatf("sts_count %0d after %0d points stored", sts_count, stored));
    end
    if (build_sent && sts_build_done === 1'b1)
      built = 1'b1;
  endfunction

  // ----------------------------------------------------------------
  // Result records
  // ----------------------------------------------------------------
  function automatic void take_record();
    string record;
    int    slot;

    record = $sformatf("record kind %0d slot %0d point %012h", res_kind, res_slot, res_point);
    slot   = int'(res_slot);
    records++;
    taken++;
    if (records > RESULT_DEPTH + credits)
      error($sformatf("%s: record %0d with %0d credits returned", record, records, credits));

    case (res_kind)
      RES_POINT: begin
        if (!holds(res_slot, res_point))
          error({record, ": slot does not hold the point"});
        else if (sweep_open) begin
          if (sweep_left.size() == 0 || sweep_left[0] != slot)
            error($sformatf("%s: sweep record, expected slot %0d", record,
                            (sweep_left.size() == 0) ? -1 : sweep_left[0]));
          else
            void'(sweep_left.pop_front());
        end else if (queries_open > 0) begin
          if (claimed[slot])
            error({record, ": point claimed a second time"});
          claimed[slot] = 1'b1;
        end else begin
          error({record, ": point record with no query or sweep in flight"});
        end
      end
      RES_SEED: begin
        if (!seed_waiting)
          error({record, ": seed record without a seed operation"});
        seed_waiting = 1'b0;
        seeds++;
        if (!holds(res_slot, res_point))
          error({record, ": slot does not hold the point"});
        else if (slot != first_unclaimed())
          error($sformatf("%s: seed record, first unclaimed slot %0d", record, first_unclaimed()));
        else
          claimed[slot] = 1'b1;
      end
      RES_NOSEED: begin
        if (res_point != '0 || res_slot != '0)
          error({record, ": no-seed record with a point or slot"});
        if (!seed_waiting)
          error({record, ": no-seed record without a seed operation"});
        seed_waiting = 1'b0;
        if (first_unclaimed() < stored)
          error($sformatf("%s: no-seed record with slot %0d unclaimed", record, first_unclaimed()));
      end
      default: begin
        if (res_point != '0 || res_slot != '0)
          error({record, ": done record with a point or slot"});
        if (sweep_open) begin
          if (sweep_left.size() != 0)
            error($sformatf("%s: sweep ended with %0d points not returned, the first slot %0d", record,
                            sweep_left.size(), sweep_left[0]));
          sweep_open = 1'b0;
        end else if (queries_open > 0) begin
          queries_open--;
          seed_unserved = 1'b0;
        end else begin
          error({record, ": done record with no query or sweep in flight"});
        end
      end
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Operations and flow control (interface section 6.2)
  // ----------------------------------------------------------------
  function automatic void take_operation();
    string operation;
    operation = $sformatf("operation %0d point %012h", qry_op, qry_point);
    if (qry_op != OP_QUERY && queries_open > 0)
      error($sformatf("%s with %0d queries in flight", operation, queries_open));
    if ((qry_op == OP_SEED || qry_op == OP_SWEEP || qry_op == OP_QUERY) && !built)
      error({operation, " before sts_build_done"});

    case (qry_op)
      OP_QUERY: begin
        if (queries_open >= QUERY_CONTEXTS)
          error($sformatf("%s: query with %0d queries in flight", operation, queries_open));
        queries_open++;
        if (qry_owner) begin
          if (!holds(qry_slot, qry_point))
            error($sformatf("%s: owner query names slot %0d, which holds another point", operation, qry_slot));
          else
            expanded[qry_slot] = 1'b1;
        end
      end
      OP_BUILD: begin
        if (build_sent)
          error({operation, ": second build in the frame"});
        build_order();
        build_sent = 1'b1;
        built      = 1'b0;
        builds++;
      end
      OP_SEED: begin
        if (seed_unserved)
          error({operation, ": second seed with no query completed since the first"});
        seed_unserved = 1'b1;
        seed_waiting  = 1'b1;
      end
      default: begin
        if (sweep_open)
          error({operation, ": sweep before the done record of the one before"});
        sweep_open = 1'b1;
        sweep_left.delete();
        for (int slot = 0; slot < stored; slot++)
          if (claimed[slot] && !expanded[slot])
            sweep_left.push_back(slot);
      end
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Store
  // ----------------------------------------------------------------
  function automatic void take_store();
    if (bld_start) begin
      clear_frame();
      if (bld_valid) begin
        slot_code[0] = bld_point;
        stored       = 1;
      end
    end else if (bld_valid) begin
      settle = 0;
      if (build_sent)
        error("bld_valid after the build operation");
      if (stored == TILE_SLOTS) begin
        error($sformatf("point %0d sent to a tile of %0d slots", stored + 1, TILE_SLOTS));
      end else begin
        slot_code[stored] = bld_point;
        stored++;
      end
    end else if (settle < SETTLE) begin
      settle++;
    end
  endfunction

  // ----------------------------------------------------------------
  // Edges
  // ----------------------------------------------------------------
  // Records are taken before operations of the same edge, since a record at the port left the tile earlier.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (orc_tb.started && (res_valid !== 1'b0 || res_kind !== '0 || res_point !== '0 || res_slot !== '0 ||
                             sts_count !== '0 || sts_full !== 1'b0 || sts_build_done !== 1'b0))
        error($sformatf("outputs in reset: res_valid %b sts_count %0d sts_full %b sts_build_done %b", res_valid,
                        sts_count, sts_full, sts_build_done));
      if (!in_reset)
        clear_frame();
      in_reset = 1'b1;
      armed    = orc_tb.started;
    end else if (armed) begin
      in_reset = 1'b0;
      if ($isunknown({res_valid, sts_count, sts_full, sts_build_done}) ||
          (res_valid === 1'b1 && $isunknown({res_kind, res_point, res_slot})))
        error("an output is unknown");
      check_status();
      if (res_valid === 1'b1)
        take_record();
      if (res_credit && !bld_start)
        credits++;
      if (qry_valid)
        take_operation();
      take_store();
    end
  end

endmodule
