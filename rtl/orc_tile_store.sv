// ============================================================================
// orc_tile_store.sv : slot writes, octree build and node writes
// ============================================================================
// Store: each bld_valid writes one point into slot count (label 0, flags
// clear) and increments count.
//
// Build (doc/interface.rst section 7): the entries are taken in index order,
// starting with the root (entry 0, slots 0 to n-1, level 0). An entry that
// is not yet built holds a work word {level 25:21, count 20:10, first slot
// 9:0}. A node with at most BUCKET points, or at level 16, becomes a leaf.
// Otherwise a counting pass reads its slots and counts the eight children;
// if the k non-empty children do not fit in the entries left, the node
// becomes a leaf. Otherwise the work words of the children go to entries
// next_free to next_free+k-1, the node word is written, and the permutation
// pass of the specification runs:
//
//   for c in 0 .. 7:
//     while next[c] < end[c]:
//       p = slot[next[c]]
//       while child(p) != c:
//         d = child(p); q = slot[next[d]]; slot[next[d]] = p; next[d] += 1; p = q
//       slot[next[c]] = p; next[c] += 1
//
// A write of p back to the slot it was read from changes nothing and is left
// out. The child counts count down as slots are filled, and the loop of a
// child ends the pass when no later child has slots left, since its own
// remaining slots then hold its points. A slot read takes three cycles (see
// orc_tile_arb).

module orc_tile_store
  import orc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bld_start,
  input  logic                 bld_valid,
  input  logic [CODE_W-1:0]    bld_point,
  input  logic                 op_build,

  output logic [COUNT_W-1:0]   count,
  output logic                 full,
  output logic                 build_done,

  // node banks
  output logic [1:0]           nd_req,
  output logic [1:0]           nd_we,
  output logic [1:0][8:0]      nd_addr,
  output logic [1:0][31:0]     nd_wdata,
  input  logic [1:0][31:0]     rd_nd_q,
  // leaf banks
  output logic [1:0]           lf_req,
  output logic [1:0]           lf_we,
  output logic [1:0][8:0]      lf_addr,
  output logic [1:0][59:0]     lf_wdata,
  input  logic [1:0][63:0]     rd_lf_q
);

  localparam int LVL_W = 5;

  typedef enum logic [3:0] {
    B_IDLE,
    B_ROOT,
    B_FETCH,
    B_FWAIT,
    B_DECIDE,
    B_COUNT,
    B_PLAN,
    B_CHILD,
    B_NEXTC,
    B_PREAD,
    B_PWAIT,
    B_PMOVE,
    B_DONE
  } bstate_t;

  bstate_t                  st_q;
  logic [COUNT_W-1:0]       count_q;
  logic                     full_q;
  logic                     done_q;

  // entry being built
  logic [COUNT_W-1:0]       e_q;
  logic [COUNT_W-1:0]       nfree_q;
  logic [SLOT_W-1:0]        lo_q;
  logic [COUNT_W-1:0]       cnt_q;
  logic [LVL_W-1:0]         lvl_q;
  logic                     isleaf_q;

  // counting pass
  logic [COUNT_W-1:0]       ci_q;
  logic [2:0]               cpipe_q;
  logic [7:0][COUNT_W-1:0]  ccnt_q;

  // planning and child writes: the next slot of each child, the running
  // start of the children, the rank of the next non-empty child
  logic [7:0][COUNT_W-1:0]  nxt_q;
  logic [COUNT_W-1:0]       run_q;
  logic [2:0]               wc_q;
  logic [2:0]               wrank_q;

  // permutation pass
  logic [2:0]               c_q;
  logic [CODE_W-1:0]        p_q;
  logic                     moved_q;
  logic [1:0]               wait_q;
  logic                     pw_q;
  logic [SLOT_W-1:0]        pw_slot_q;

  // ------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------
  function automatic logic [2:0] child_of(input logic [CODE_W-1:0] code, input logic [LVL_W-1:0] lvl);
    logic [2:0] c;
    c = 3'd0;
    for (int l = 0; l < LEVELS; l++) begin
      if (lvl == LVL_W'(l)) begin
        c = code[3 * (15 - l) +: 3];
      end
    end
    return c;
  endfunction

  // the leaf data of the slot read three cycles ago
  logic [SLOT_W-1:0]        rslot_q [3];
  logic [CODE_W-1:0]        rcode;
  assign rcode = rd_lf_q[rslot_q[2][0]][CODE_W-1:0];

  // child counts (during the permutation: the slots each child has left):
  // non-empty mask, number of non-empty children, children left after c
  logic [7:0]               nonempty;
  logic [3:0]               kcount;
  logic [COUNT_W:0]         fit_end;
  logic [7:0]               later_nonempty;

  always_comb begin
    kcount = '0;
    for (int c = 0; c < 8; c++) begin
      nonempty[c] = (ccnt_q[c] != '0);
      kcount = kcount + {3'd0, nonempty[c]};
    end
    fit_end = {1'b0, nfree_q} + {{(COUNT_W-3){1'b0}}, kcount};
    for (int c = 0; c < 8; c++) begin
      later_nonempty[c] = 1'b0;
      for (int d = c + 1; d < 8; d++) begin
        later_nonempty[c] = later_nonempty[c] | nonempty[d];
      end
    end
  end

  // every child count one up (counting pass) or one down (permutation pass),
  // formed in parallel from the registers, so that the child of the word
  // read only selects which count takes its new value
  logic [7:0][COUNT_W-1:0]  ccnt_step;
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      ccnt_step[c] = (st_q == B_COUNT) ? (ccnt_q[c] + COUNT_W'(1)) : (ccnt_q[c] - COUNT_W'(1));
    end
  end

  // permutation: child of the point just read
  logic [2:0]               d_r;
  logic [COUNT_W-1:0]       nxt_c;
  logic [COUNT_W-1:0]       nxt_dr;
  assign d_r = child_of(rcode, lvl_q);
  assign nxt_c = nxt_q[c_q];
  assign nxt_dr = nxt_q[d_r];

  // ------------------------------------------------------------------
  // Bank requests
  // ------------------------------------------------------------------
  logic [31:0]              leaf_word;
  logic [31:0]              node_word;
  logic [31:0]              child_word;
  logic [NODE_W-1:0]        child_entry;

  assign leaf_word = {1'b1, 10'd0, cnt_q, lo_q};
  assign node_word = {14'd0, nfree_q[NODE_W-1:0], nonempty};
  assign child_entry = nfree_q[NODE_W-1:0] + {{(NODE_W-3){1'b0}}, wrank_q};
  assign child_word = {6'd0, lvl_q + LVL_W'(1), ccnt_q[wc_q], run_q[SLOT_W-1:0]};

  // one leaf request and one node request a cycle at most
  logic                     store_wr;
  assign store_wr = bld_valid && (bld_start || !full_q);

  logic                     lreq;
  logic                     lwe;
  logic [SLOT_W-1:0]        lslot;
  logic [59:0]              lwdata;
  logic                     nreq;
  logic                     nwe;
  logic [NODE_W-1:0]        nentry;
  logic [31:0]              nwdata;

  // the next slot read of the permutation from the point just read
  logic                     perm_rd_now;
  logic [SLOT_W-1:0]        perm_rd_slot;

  always_comb begin
    lreq = 1'b0;
    lwe = 1'b0;
    lslot = '0;
    lwdata = '0;
    nreq = 1'b0;
    nwe = 1'b0;
    nentry = '0;
    nwdata = '0;
    perm_rd_now = 1'b0;
    perm_rd_slot = '0;
    // store
    if (store_wr) begin
      lreq = 1'b1;
      lwe = 1'b1;
      lslot = bld_start ? '0 : count_q[SLOT_W-1:0];
      lwdata = {12'd0, bld_point};
    end
    case (st_q)
      B_ROOT: begin
        nreq = 1'b1;
        nwe = 1'b1;
        nentry = '0;
        nwdata = {6'd0, 5'd0, count_q, 10'd0};
      end
      B_FETCH: begin
        nreq = (e_q != nfree_q);
        nentry = e_q[NODE_W-1:0];
      end
      B_DECIDE: begin
        if (isleaf_q) begin
          nreq = 1'b1;
          nwe = 1'b1;
          nentry = e_q[NODE_W-1:0];
          nwdata = leaf_word;
        end
      end
      B_COUNT: begin
        lreq = (ci_q != cnt_q);
        lslot = lo_q + ci_q[SLOT_W-1:0];
      end
      B_PLAN: begin
        nreq = 1'b1;
        nwe = 1'b1;
        nentry = e_q[NODE_W-1:0];
        if (fit_end > (COUNT_W + 1)'(TILE_NODES)) begin
          nwdata = leaf_word;
        end else begin
          nwdata = node_word;
        end
      end
      B_CHILD: begin
        if (ccnt_q[wc_q] != '0) begin
          nreq = 1'b1;
          nwe = 1'b1;
          nentry = child_entry;
          nwdata = child_word;
        end
      end
      B_PREAD: begin
        lreq = 1'b1;
        lslot = nxt_c[SLOT_W-1:0];
      end
      B_PMOVE: begin
        if (wait_q == 2'd0) begin
          if (d_r != c_q) begin
            // the point read goes on to its child's next slot
            perm_rd_now = 1'b1;
            perm_rd_slot = nxt_dr[SLOT_W-1:0];
          end
        end
      end
      default: begin
      end
    endcase
    if (perm_rd_now) begin
      lreq = 1'b1;
      lslot = perm_rd_slot;
    end
    // the write of the point in hand into the slot read in the cycle before
    if (pw_q) begin
      lreq = 1'b1;
      lwe = 1'b1;
      lslot = pw_slot_q;
      lwdata = {12'd0, p_q};
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lf_req[b] = lreq && (lslot[0] == b[0]);
      lf_we[b] = lwe;
      lf_addr[b] = lslot[SLOT_W-1:1];
      lf_wdata[b] = lwdata;
      nd_req[b] = nreq && (nentry[0] == b[0]);
      nd_we[b] = nwe;
      nd_addr[b] = nentry[NODE_W-1:1];
      nd_wdata[b] = nwdata;
    end
  end

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------
  logic [25:0]              rnode;
  assign rnode = rd_nd_q[e_q[0]][25:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_q <= B_IDLE;
      count_q <= '0;
      full_q <= 1'b0;
      done_q <= 1'b0;
      e_q <= '0;
      nfree_q <= '0;
      lo_q <= '0;
      cnt_q <= '0;
      lvl_q <= '0;
      isleaf_q <= 1'b0;
      ci_q <= '0;
      cpipe_q <= '0;
      ccnt_q <= '0;
      nxt_q <= '0;
      run_q <= '0;
      wrank_q <= '0;
      wc_q <= '0;
      c_q <= '0;
      p_q <= '0;
      moved_q <= 1'b0;
      wait_q <= '0;
      pw_q <= 1'b0;
      pw_slot_q <= '0;
      rslot_q[0] <= '0;
      rslot_q[1] <= '0;
      rslot_q[2] <= '0;
    end else begin
      // slot of every leaf read, for the three-cycle data
      rslot_q[0] <= lslot;
      rslot_q[1] <= rslot_q[0];
      rslot_q[2] <= rslot_q[1];
      pw_q <= 1'b0;
      if (bld_start) begin
        count_q <= store_wr ? COUNT_W'(1) : '0;
        full_q <= 1'b0;
        done_q <= 1'b0;
        st_q <= B_IDLE;
      end else begin
        if (store_wr) begin
          count_q <= count_q + COUNT_W'(1);
          full_q <= (count_q == COUNT_W'(TILE_SLOTS - 1));
        end
        case (st_q)
          B_IDLE: begin
            if (op_build) begin
              done_q <= 1'b0;
              st_q <= B_ROOT;
            end
          end
          B_ROOT: begin
            e_q <= '0;
            nfree_q <= COUNT_W'(1);
            st_q <= B_FETCH;
          end
          B_FETCH: begin
            if (e_q == nfree_q) begin
              st_q <= B_DONE;
            end else begin
              wait_q <= 2'd2;
              st_q <= B_FWAIT;
            end
          end
          B_FWAIT: begin
            if (wait_q == 2'd0) begin
              lvl_q <= rnode[25:21];
              cnt_q <= rnode[20:10];
              lo_q <= rnode[9:0];
              isleaf_q <= (rnode[20:10] <= COUNT_W'(BUCKET)) || (rnode[25:21] == LVL_W'(LEVELS));
              st_q <= B_DECIDE;
            end else begin
              wait_q <= wait_q - 2'd1;
            end
          end
          B_DECIDE: begin
            ccnt_q <= '0;
            ci_q <= '0;
            cpipe_q <= '0;
            if (isleaf_q) begin
              e_q <= e_q + COUNT_W'(1);
              st_q <= B_FETCH;
            end else begin
              st_q <= B_COUNT;
            end
          end
          B_COUNT: begin
            cpipe_q <= {cpipe_q[1:0], (ci_q != cnt_q)};
            if (ci_q != cnt_q) begin
              ci_q <= ci_q + COUNT_W'(1);
            end
            for (int c = 0; c < 8; c++) begin
              if (cpipe_q[2] && (d_r == 3'(c))) begin
                ccnt_q[c] <= ccnt_step[c];
              end
            end
            if ((ci_q == cnt_q) && (cpipe_q[1:0] == 2'b00) && !cpipe_q[2]) begin
              st_q <= B_PLAN;
            end
          end
          B_PLAN: begin
            wc_q <= '0;
            wrank_q <= '0;
            run_q <= {1'b0, lo_q};
            if (fit_end > (COUNT_W + 1)'(TILE_NODES)) begin
              e_q <= e_q + COUNT_W'(1);
              st_q <= B_FETCH;
            end else begin
              st_q <= B_CHILD;
            end
          end
          B_CHILD: begin
            // child wc starts at the running start; its work word goes to
            // the entry of its rank among the non-empty children
            wc_q <= wc_q + 3'd1;
            nxt_q[wc_q] <= run_q;
            run_q <= run_q + ccnt_q[wc_q];
            if (ccnt_q[wc_q] != '0) begin
              wrank_q <= wrank_q + 3'd1;
            end
            if (wc_q == 3'd7) begin
              nfree_q <= fit_end[COUNT_W-1:0];
              c_q <= '0;
              st_q <= B_NEXTC;
            end
          end
          B_NEXTC: begin
            // the next child with slots left, unless no later child has any
            if (ccnt_q[c_q] == '0) begin
              if (c_q == 3'd7) begin
                e_q <= e_q + COUNT_W'(1);
                st_q <= B_FETCH;
              end else begin
                c_q <= c_q + 3'd1;
              end
            end else if (!later_nonempty[c_q]) begin
              e_q <= e_q + COUNT_W'(1);
              st_q <= B_FETCH;
            end else begin
              st_q <= B_PREAD;
            end
          end
          B_PREAD: begin
            moved_q <= 1'b0;
            wait_q <= 2'd2;
            st_q <= B_PMOVE;
          end
          B_PMOVE: begin
            if (wait_q != 2'd0) begin
              wait_q <= wait_q - 2'd1;
            end else if (d_r == c_q) begin
              // the point read belongs here: into the hole of child c
              nxt_q[c_q] <= nxt_c + COUNT_W'(1);
              for (int c = 0; c < 8; c++) begin
                if (c_q == 3'(c)) begin
                  ccnt_q[c] <= ccnt_step[c];
                end
              end
              if (moved_q) begin
                pw_q <= 1'b1;
                pw_slot_q <= nxt_c[SLOT_W-1:0];
                p_q <= rcode;
              end
              st_q <= B_NEXTC;
            end else begin
              // read slot[next[d]] now, write the point read there next cycle
              nxt_q[d_r] <= nxt_dr + COUNT_W'(1);
              for (int c = 0; c < 8; c++) begin
                if (d_r == 3'(c)) begin
                  ccnt_q[c] <= ccnt_step[c];
                end
              end
              pw_q <= 1'b1;
              pw_slot_q <= nxt_dr[SLOT_W-1:0];
              p_q <= rcode;
              moved_q <= 1'b1;
              wait_q <= 2'd2;
            end
          end
          B_DONE: begin
            done_q <= 1'b1;
            st_q <= B_IDLE;
          end
          default: begin
            st_q <= B_IDLE;
          end
        endcase
      end
    end
  end

  assign count = count_q;
  assign full = full_q;
  assign build_done = done_q;

endmodule
