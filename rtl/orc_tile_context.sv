// ============================================================================
// orc_tile_context.sv : one query of the tile
// ============================================================================
// A context holds one query: its centre, label and clamped box (loaded
// through a clock gate when the query is accepted), the node it descends to
// next with the cell of that node, and a descent stack of one frame per
// level. A frame holds the occupancy mask and first child of a node and the
// children still to visit (occupied, overlapping the box, after the one
// taken).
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
// the context registers: into the child picked, or else to the deepest frame
// with children left (the pop candidate, kept in registers from the stack),
// or else the descent ends.

module orc_tile_context
  import orc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // query acceptance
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
  input  logic [NODE_W-1:0]       pk_entry,
  input  logic [7:0]              pk_pend,
  input  logic [7:0]              pk_occ,
  input  logic [NODE_W-1:0]       pk_base,

  // what the pick unit needs
  output logic [2:0][15:0]        lo,
  output logic [2:0][15:0]        hi,
  output logic [2:0][15:0]        origin,
  output logic [4:0]              level,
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
      lo_q <= '0;
      hi_q <= '0;
    end else begin
      centre_q <= q_point;
      label_q <= q_label;
      slot_q <= q_slot;
      lo_q <= q_lo;
      hi_q <= q_hi;
    end
  end

  // ------------------------------------------------------------------
  // Descent state
  // ------------------------------------------------------------------
  logic [NODE_W-1:0]        entry_q;
  logic [4:0]               level_q;
  logic [2:0][15:0]         origin_q;
  logic                     infl_q;

  // stack, one frame per level 0 to 15
  logic [LEVELS-1:0][7:0]   pend_q;
  logic [LEVELS-1:0][7:0]   occ_q;
  logic [LEVELS-1:0][NODE_W-1:0] base_q;

  // pop candidate, in two steps: the deepest frame with children left, then
  // its lowest child and that child's entry. The stack changes only when a
  // pick result comes back, and the next result comes at least four cycles
  // later, so the candidate, two cycles behind the stack, is always current
  // when it is used.
  logic                     top_v_q;
  logic [3:0]               top_lvl_q;
  logic                     top_v;
  logic [3:0]               top_lvl;
  logic                     pop_v_q;
  logic [3:0]               pop_lvl_q;
  logic [2:0]               pop_c_q;
  logic [NODE_W-1:0]        pop_entry_q;

  logic                     pop_v;
  logic [3:0]               pop_lvl;
  logic [2:0]               pop_c;
  logic [NODE_W-1:0]        pop_entry;
  logic [7:0]               pop_pend;
  logic [7:0]               pop_below;
  logic [3:0]               pop_rank;

  always_comb begin
    top_v = 1'b0;
    top_lvl = '0;
    for (int l = 0; l < LEVELS; l++) begin
      if (pend_q[l] != 8'd0) begin
        top_v = 1'b1;
        top_lvl = 4'(l);
      end
    end
  end

  always_comb begin
    pop_v = top_v_q;
    pop_lvl = top_lvl_q;
    pop_pend = pend_q[pop_lvl];
    pop_c = '0;
    for (int c = 7; c >= 0; c--) begin
      if (pop_pend[c]) begin
        pop_c = 3'(c);
      end
    end
    pop_below = occ_q[pop_lvl] & ((8'd1 << pop_c) - 8'd1);
    pop_rank = '0;
    for (int c = 0; c < 8; c++) begin
      pop_rank = pop_rank + {3'd0, pop_below[c]};
    end
    pop_entry = base_q[pop_lvl] + {{(NODE_W-4){1'b0}}, pop_rank};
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_q <= C_IDLE;
      entry_q <= '0;
      level_q <= '0;
      origin_q <= '0;
      infl_q <= 1'b0;
      pend_q <= '0;
      occ_q <= '0;
      base_q <= '0;
      top_v_q <= 1'b0;
      top_lvl_q <= '0;
      pop_v_q <= 1'b0;
      pop_lvl_q <= '0;
      pop_c_q <= '0;
      pop_entry_q <= '0;
    end else begin
      top_v_q <= top_v;
      top_lvl_q <= top_lvl;
      pop_v_q <= pop_v;
      pop_lvl_q <= pop_lvl;
      pop_c_q <= pop_c;
      pop_entry_q <= pop_entry;
      case (st_q)
        C_IDLE: begin
          if (accept) begin
            st_q <= q_owner ? C_FLAG : C_DESC;
            entry_q <= '0;
            level_q <= '0;
            origin_q <= '0;
            infl_q <= 1'b0;
            pend_q <= '0;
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
            if (cont) begin
              entry_q <= pk_child ? pk_entry : pop_entry_q;
              level_q <= step_lvl5 + 5'd1;
              for (int a = 0; a < 3; a++) begin
                origin_q[a] <= (origin_q[a] & step_keep) | (step_c[a] ? step_bit : 16'd0);
              end
              if (pk_child) begin
                pend_q[level_q[3:0]] <= pk_pend;
                occ_q[level_q[3:0]] <= pk_occ;
                base_q[level_q[3:0]] <= pk_base;
              end else begin
                pend_q[pop_lvl_q][pop_c_q] <= 1'b0;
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
  assign ds_entry = entry_q;
  assign lo = lo_q;
  assign hi = hi_q;
  assign origin = origin_q;
  assign level = level_q;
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
  // The scanner sends a done record only for a context that has ended its descent.
  a_done_drain : assert property (@(posedge clk) disable iff (!rst_n) done |-> (st_q == C_DRAIN));
  // A query is accepted only by an idle context.
  a_accept_idle : assert property (@(posedge clk) disable iff (!rst_n) accept |-> (st_q == C_IDLE));

endmodule
