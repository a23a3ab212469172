// ============================================================================
// orc_tile_context.sv : one query of the tile
// ============================================================================
// A context holds one query: its centre, label and clamped box (loaded
// through a clock gate when the query is accepted), the node it descends to
// next with the cell of that node, and a descent stack of one frame per
// level. A frame holds the occupancy mask and first child of an ancestor of
// the node and its occupied children that overlap the box; those after the
// child on the current path are still to visit.
//
// States: idle; flag (the owner sets the expanded flag of the query centre);
// descent; drain (the descent has handed its last bucket, with the end
// marker, to the scanner, and the context waits for the scanner to send its
// done record).
//
// Descent, one level (see orc_tile_descend): the context requests the bank
// of its next entry (cycle 3 of the plan), the address is registered at the
// bank (cycle 0), the word is registered at the macro edge (cycle 1), and the
// overlap-and-pick unit of the bank hands the result back (cycle 2), which
// the context registers: into the child picked, or else to the next child
// left in the deepest frame that has one (the pop candidate, kept in
// registers from the stack), or else the descent ends.

module orc_tile_context
  import orc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // query acceptance; the box comes in the cycle after
  input  logic                    accept,
  input  logic [CODE_W-1:0]       q_point,
  input  logic [LABEL_W-1:0]      q_label,
  input  logic                    q_owner,
  input  logic [SLOT_W-1:0]       q_slot,
  input  logic [2:0][15:0]        q_lo,
  input  logic [2:0][15:0]        q_hi,
  output logic                    busy,

  // expanded-flag write
  output logic                    fl_req,
  output logic [SLOT_W-1:0]       fl_slot,
  input  logic                    fl_gnt,

  // descent: request, grant, pick result
  output logic                    ds_req,
  output logic [NODE_W-1:0]       ds_entry,
  input  logic                    ds_gnt,
  input  logic                    ds_blocked,
  input  logic                    pk_take,
  input  logic                    pk_child,
  input  logic [2:0]              pk_c,
  input  logic [2:0]              pk_rank,
  input  logic [7:0]              pk_cand,
  input  logic [7:0]              pk_occ,
  input  logic [NODE_W-1:0]       pk_base,

  // what the pick unit needs
  output logic [7:0]              overlap,
  output logic                    pop_valid,

  // what the scanner needs
  output logic [CODE_W-1:0]       centre,
  output logic [LABEL_W-1:0]      label,
  input  logic                    done
);

  typedef enum logic [1:0] {
    C_IDLE,
    C_FLAG,
    C_DESC,
    C_DRAIN
  } cstate_t;

  cstate_t                  st_q;

  // ------------------------------------------------------------------
  // Query registers (clock gated, loaded at acceptance)
  // ------------------------------------------------------------------
  logic                     gclk;
  logic                     gclk_box;
  logic                     box_load_q;
  logic [CODE_W-1:0]        centre_q;
  logic [LABEL_W-1:0]       label_q;
  logic [SLOT_W-1:0]        slot_q;
  logic [2:0][15:0]         lo_q;
  logic [2:0][15:0]         hi_q;

  orc_clock_gate u_cg (
    .clk     (clk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      centre_q <= '0;
      label_q <= '0;
      slot_q <= '0;
    end else begin
      centre_q <= q_point;
      label_q <= q_label;
      slot_q <= q_slot;
    end
  end

  // the box comes from the tile's box register a cycle after the query
  orc_clock_gate u_cg_box (
    .clk     (clk),
    .en      (box_load_q),
    .scan_en (scan_en),
    .gclk    (gclk_box)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_load_q <= 1'b0;
    end else begin
      box_load_q <= accept;
    end
  end

  always_ff @(posedge gclk_box or negedge rst_n) begin
    if (!rst_n) begin
      lo_q <= '0;
      hi_q <= '0;
    end else begin
      lo_q <= q_lo;
      hi_q <= q_hi;
    end
  end

  // ------------------------------------------------------------------
  // Descent state
  // ------------------------------------------------------------------
  // the next entry as first child plus rank, added when it is requested
  logic [NODE_W-1:0]        nbase_q;
  logic [2:0]               nrank_q;
  logic [4:0]               level_q;
  // levels above the node: bit l set when l < level
  logic [LEVELS-1:0]        above_q;
  logic [2:0][15:0]         origin_q;
  logic                     infl_q;

  // stack, one frame per level 0 to 15
  logic [LEVELS-1:0][7:0]   cand_q;
  logic [LEVELS-1:0][7:0]   occ_q;
  logic [LEVELS-1:0][NODE_W-1:0] base_q;

  // Stack. The frame of level L holds the occupied children of the level-L
  // ancestor that overlap the box (its candidates). The children still to
  // visit are the candidates after the child on the current path, whose
  // index the node's origin holds in bit 15-L of each axis; frames at the
  // node's level and deeper hold nothing to visit. So a pick result is
  // written into the frame of the node's level as it is (no candidates for a
  // leaf), and a pop changes no frame: it moves the path on.

  // Pop candidate, in two steps: the deepest frame with children left, with
  // its children left, occupancy and first child; then its lowest child left
  // and that child's entry. The stack and the path change only when a pick
  // result comes back, and the next one comes four cycles later at the
  // earliest, so the candidate, two cycles behind, is current whenever it is
  // used.
  logic [LEVELS-1:0][7:0]   left;
  logic                     top_v;
  logic [3:0]               top_lvl;
  logic [7:0]               top_left;
  logic [7:0]               top_occ;
  logic [NODE_W-1:0]        top_base;
  logic                     top_v_q;
  logic [3:0]               top_lvl_q;
  logic [7:0]               top_left_q;
  logic [7:0]               top_occ_q;
  logic [NODE_W-1:0]        top_base_q;
  logic                     pop_v_q;
  logic [3:0]               pop_lvl_q;
  logic [2:0]               pop_c_q;
  logic [NODE_W-1:0]        pop_entry_q;

  logic [2:0]               pop_c;
  logic [NODE_W-1:0]        pop_entry;
  logic [7:0]               pop_below;
  logic [3:0]               pop_rank;

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      logic [2:0] on_path;
      on_path = {origin_q[2][15 - l], origin_q[1][15 - l], origin_q[0][15 - l]};
      // candidates after the child on the path, in frames above the node
      left[l] = above_q[l] ? (cand_q[l] & ~((8'd2 << on_path) - 8'd1)) : 8'd0;
    end
  end

  // the deepest frame with children left, one hot: a frame with children
  // left and none deeper
  logic [LEVELS-1:0]        has_left;
  logic [LEVELS-1:0]        top_oh;

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      has_left[l] = (left[l] != 8'd0);
    end
    for (int l = 0; l < LEVELS; l++) begin
      top_oh[l] = has_left[l] && !(|(has_left >> (l + 1)));
    end
    top_v = |has_left;
    top_lvl = '0;
    top_left = '0;
    top_occ = '0;
    top_base = '0;
    for (int l = 0; l < LEVELS; l++) begin
      top_lvl = top_lvl | (top_oh[l] ? 4'(l) : 4'd0);
      top_left = top_left | (top_oh[l] ? left[l] : 8'd0);
      top_occ = top_occ | (top_oh[l] ? occ_q[l] : 8'd0);
      top_base = top_base | (top_oh[l] ? base_q[l] : {NODE_W{1'b0}});
    end
  end

  always_comb begin
    pop_c = '0;
    for (int c = 7; c >= 0; c--) begin
      if (top_left_q[c]) begin
        pop_c = 3'(c);
      end
    end
    pop_below = top_occ_q & ((8'd1 << pop_c) - 8'd1);
    pop_rank = '0;
    for (int c = 0; c < 8; c++) begin
      pop_rank = pop_rank + {3'd0, pop_below[c]};
    end
    pop_entry = top_base_q + {{(NODE_W-4){1'b0}}, pop_rank};
  end

  // the step taken when the pick result comes back
  logic                     cont;
  logic [3:0]               step_lvl;
  logic [2:0]               step_c;
  logic [4:0]               step_lvl5;
  logic [15:0]              step_keep;
  logic [15:0]              step_bit;

  assign cont = pk_child || pop_v_q;
  assign step_lvl = pk_child ? level_q[3:0] : pop_lvl_q;
  assign step_c = pk_child ? pk_c : pop_c_q;
  assign step_lvl5 = {1'b0, step_lvl};
  assign step_keep = ~(16'hFFFF >> step_lvl5);
  assign step_bit = 16'h8000 >> step_lvl5;

  logic                     issue;
  assign issue = ds_req && ds_gnt;

  // levels at and above the frame popped
  logic [LEVELS-1:0]        pop_above;
  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      pop_above[l] = (4'(l) <= pop_lvl_q);
    end
  end

  // Overlap of the eight children of the node in flight with the box. A
  // child cell of level L+1 with origin o and size s = 2^(15-L) overlaps the
  // box when o <= hi and o + s - 1 >= lo on every axis. The node itself
  // overlaps the box (the root covers the code range, and every other node
  // was taken because it overlaps), so the lower half needs only its upper
  // end against lo and the upper half only its origin against hi. The node
  // and the box hold while the read is in flight, so the mask is registered
  // here, two cycles after the node changes and before the word comes back.
  logic [15:0]              ov_sbit;
  logic [15:0]              ov_smask;
  logic [2:0]               ov_lo;
  logic [2:0]               ov_hi;
  logic [7:0]               ov;
  logic [7:0]               ovl_q;

  assign ov_sbit = 16'h8000 >> level_q;
  assign ov_smask = 16'h7FFF >> level_q;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      ov_lo[a] = (origin_q[a] | ov_smask) >= lo_q[a];
      ov_hi[a] = (origin_q[a] | ov_sbit) <= hi_q[a];
    end
    for (int c = 0; c < 8; c++) begin
      ov[c] = (c[0] ? ov_hi[0] : ov_lo[0]) && (c[1] ? ov_hi[1] : ov_lo[1]) && (c[2] ? ov_hi[2] : ov_lo[2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_q <= C_IDLE;
      nbase_q <= '0;
      nrank_q <= '0;
      level_q <= '0;
      above_q <= '0;
      origin_q <= '0;
      infl_q <= 1'b0;
      cand_q <= '0;
      occ_q <= '0;
      base_q <= '0;
      top_v_q <= 1'b0;
      top_lvl_q <= '0;
      top_left_q <= '0;
      top_occ_q <= '0;
      top_base_q <= '0;
      ovl_q <= '0;
      pop_v_q <= 1'b0;
      pop_lvl_q <= '0;
      pop_c_q <= '0;
      pop_entry_q <= '0;
    end else begin
      top_v_q <= top_v;
      top_lvl_q <= top_lvl;
      top_left_q <= top_left;
      top_occ_q <= top_occ;
      top_base_q <= top_base;
      ovl_q <= ov;
      pop_v_q <= top_v_q;
      pop_lvl_q <= top_lvl_q;
      pop_c_q <= pop_c;
      pop_entry_q <= pop_entry;
      case (st_q)
        C_IDLE: begin
          // an idle context holds the root as its next node, so that a
          // query starts there
          nbase_q <= '0;
          nrank_q <= '0;
          level_q <= '0;
          above_q <= '0;
          origin_q <= '0;
          infl_q <= 1'b0;
          if (accept) begin
            st_q <= q_owner ? C_FLAG : C_DESC;
          end
        end
        C_FLAG: begin
          if (fl_gnt) begin
            st_q <= C_DESC;
          end
        end
        C_DESC: begin
          if (issue) begin
            infl_q <= 1'b1;
          end
          if (pk_take) begin
            infl_q <= 1'b0;
            if (!level_q[4]) begin
              cand_q[level_q[3:0]] <= pk_cand;
              occ_q[level_q[3:0]] <= pk_occ;
              base_q[level_q[3:0]] <= pk_base;
            end
            if (cont) begin
              nbase_q <= pk_child ? pk_base : pop_entry_q;
              nrank_q <= pk_child ? pk_rank : 3'd0;
              level_q <= step_lvl5 + 5'd1;
              // one level down, or one level below the frame popped
              above_q <= pk_child ? {above_q[LEVELS-2:0], 1'b1} : pop_above;
              for (int a = 0; a < 3; a++) begin
                origin_q[a] <= (origin_q[a] & step_keep) | (step_c[a] ? step_bit : 16'd0);
              end
            end else begin
              st_q <= C_DRAIN;
            end
          end
        end
        C_DRAIN: begin
          if (done) begin
            st_q <= C_IDLE;
          end
        end
        default: begin
          st_q <= C_IDLE;
        end
      endcase
    end
  end

  assign busy = (st_q != C_IDLE);
  assign fl_req = (st_q == C_FLAG);
  assign fl_slot = slot_q;
  assign ds_req = (st_q == C_DESC) && !infl_q;
  assign ds_entry = nbase_q + {{(NODE_W-3){1'b0}}, nrank_q};
  assign overlap = ovl_q;
  assign pop_valid = pop_v_q;
  assign centre = centre_q;
  assign label = label_q;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  // The pick result of a node read comes back three cycles after its grant.
  a_pick_latency : assert property (@(posedge clk) disable iff (!rst_n) $past(issue, 3) |-> pk_take);
  // A context without a bank conflict completes each level within 4 cycles:
  // grant, address at the bank, word at the macro edge, pick, and the next
  // grant in the cycle after the pick unless another context wants the same
  // bank in that cycle (or the bucket queue holds the descent back).
  a_level_4_cycles : assert property (@(posedge clk) disable iff (!rst_n) ($past(issue, 4) && $past(pk_take && cont) && !ds_blocked) |-> issue);
  // No pick result without a read in flight.
  a_take_in_flight : assert property (@(posedge clk) disable iff (!rst_n) pk_take |-> (st_q == C_DESC) && infl_q);
  // The thermometer of levels above the node follows the level.
  for (genvar l = 0; l < LEVELS; l++) begin : g_above
    a_above : assert property (@(posedge clk) disable iff (!rst_n) above_q[l] == (5'(l) < level_q));
  end
  // A pick result has a child exactly when it has candidates.
  a_child_cand : assert property (@(posedge clk) disable iff (!rst_n) pk_take |-> (pk_child == (pk_cand != 8'd0)));
  // The scanner sends a done record only for a context that has ended its descent.
  a_done_drain : assert property (@(posedge clk) disable iff (!rst_n) done |-> (st_q == C_DRAIN));
  // The node whose word comes back overlaps the box, so the two-bound test
  // above is the full one.
  for (genvar a = 0; a < 3; a++) begin : g_axis
    a_node_overlaps : assert property (@(posedge clk) disable iff (!rst_n) pk_take |-> ((origin_q[a] <= hi_q[a]) && ((origin_q[a] | ov_sbit | ov_smask) >= lo_q[a])));
  end
  // A node of level 16 is a leaf.
  a_leaf_level16 : assert property (@(posedge clk) disable iff (!rst_n) (pk_take && (level_q == 5'd16)) |-> !pk_child);
  // A query is accepted only by an idle context.
  a_accept_idle : assert property (@(posedge clk) disable iff (!rst_n) accept |-> (st_q == C_IDLE));

endmodule
