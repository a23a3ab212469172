// ============================================================================
// orc_tile_arb.sv : ports of the two node banks and the two leaf banks
// ============================================================================
// Every access is registered at its bank (address, data, mask, enables) in
// the cycle after the request, and the macro reads or writes at the edge
// after that. Read data is registered straight from the macro output at
// every edge, with no logic before the register:
//
//   cycle c    request (combinational grant)
//   cycle c+1  address register at the bank, macro edge at its end
//   cycle c+2  macro output, registered at its end
//   cycle c+3  rd_*_q holds the word
//
// Node banks: the store unit (build) or the descent pipeline (queries), in
// that priority; the two never meet, since a build runs with no query in
// flight. Leaf banks: the store unit (store and build), then claim writes,
// then expanded-flag writes of the contexts, then the scanner's reads. The
// store unit works only while no query, seed or sweep is in flight (the
// top's flow control), so the others' grants do not look at it; a check
// below holds the two apart.
// Claim writes are therefore never held back in functional operation, which
// the scanner's forwarding window relies on. Flag writes and scanner reads
// give way to a possible claim (cl_hold, known from registers a cycle
// ahead), so that their grants do not wait on the claim decision.

module orc_tile_arb
  import orc_pkg::*;
#(
  parameter int NCTX = QUERY_CONTEXTS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // store unit, node banks
  input  logic [1:0]              st_nd_req,
  input  logic [1:0]              st_nd_we,
  input  logic [1:0][8:0]         st_nd_addr,
  input  logic [1:0][31:0]        st_nd_wdata,
  // descent pipeline, node banks (reads)
  input  logic [1:0]              ds_nd_req,
  input  logic [1:0][8:0]         ds_nd_addr,
  // node bank read data
  output logic [1:0][31:0]        rd_nd_q,

  // store unit, leaf banks (full-word writes and reads)
  input  logic [1:0]              st_lf_req,
  input  logic [1:0]              st_lf_we,
  input  logic [1:0][8:0]         st_lf_addr,
  input  logic [1:0][59:0]        st_lf_wdata,
  // claim writes of the scanner (label and claimed flag)
  input  logic                    cl_req,
  input  logic                    cl_hold,
  input  logic [SLOT_W-1:0]       cl_slot,
  input  logic [LABEL_W-1:0]      cl_label,
  output logic                    cl_gnt,
  // expanded-flag writes of the contexts
  input  logic [NCTX-1:0]         fl_req,
  input  logic [NCTX-1:0][SLOT_W-1:0] fl_slot,
  output logic [NCTX-1:0]         fl_gnt,
  // scanner reads
  input  logic                    sc_req,
  input  logic [SLOT_W-1:0]       sc_slot,
  output logic                    sc_gnt,
  // leaf bank read data
  output logic [1:0][63:0]        rd_lf_q
);

  // ------------------------------------------------------------------
  // Node banks
  // ------------------------------------------------------------------
  logic [1:0]        nd_men_q;
  logic [1:0]        nd_wen_q;
  logic [1:0]        nd_ren_q;
  logic [1:0][8:0]   nd_addr_q;
  logic [1:0][31:0]  nd_din_q;
  logic [1:0][31:0]  nd_dout;

  // ------------------------------------------------------------------
  // Leaf banks
  // ------------------------------------------------------------------
  // A leaf write is a whole word (store and build), a claim (label and
  // claimed flag) or the expanded flag. The bank registers hold the kind
  // and bits 59:0 of the data; the mask and flag bits follow from the kind.
  localparam logic [63:0] CLAIM_MASK = 64'h1FFF << SLOT_LABEL_LSB;
  localparam logic [63:0] FLAG_MASK  = 64'h1 << SLOT_EXPANDED;

  typedef enum logic [1:0] {
    W_WORD,
    W_CLAIM,
    W_FLAG
  } wkind_t;

  logic [1:0]        lf_men_q;
  logic [1:0]        lf_wen_q;
  logic [1:0]        lf_ren_q;
  logic [1:0][8:0]   lf_addr_q;
  logic [1:0][59:0]  lf_din_q;
  wkind_t            lf_wkind_q [2];
  logic [1:0][63:0]  lf_din;
  logic [1:0][63:0]  lf_bm;
  logic [1:0][63:0]  lf_dout;

  // per-bank decisions of this cycle
  logic [1:0]        lf_cl;
  logic [1:0]        lf_fl;
  logic [1:0]        lf_sc;
  logic [1:0][NCTX-1:0] fl_pick;
  logic [1:0][SLOT_W-1:0] fl_pick_slot;
  logic [1:0]        fl_any;

  // lowest-numbered context with a flag write for each bank
  always_comb begin
    fl_pick = '0;
    fl_pick_slot = '0;
    fl_any = '0;
    for (int b = 0; b < 2; b++) begin
      for (int i = NCTX - 1; i >= 0; i--) begin
        if (fl_req[i] && (fl_slot[i][0] == b[0])) begin
          fl_pick[b] = '0;
          fl_pick[b][i] = 1'b1;
          fl_pick_slot[b] = fl_slot[i];
          fl_any[b] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lf_cl[b] = cl_req && (cl_slot[0] == b[0]);
      lf_fl[b] = fl_any[b] && !(cl_hold && (cl_slot[0] == b[0]));
      // flag writes and the scanner's read wait on a possible claim of the
      // bank (cl_hold, from registers) rather than on the claim itself
      lf_sc[b] = sc_req && (sc_slot[0] == b[0]) && !(cl_hold && (cl_slot[0] == b[0])) && !lf_fl[b];
    end
  end

  assign cl_gnt = |lf_cl;
  assign sc_gnt = |lf_sc;

  always_comb begin
    fl_gnt = '0;
    for (int b = 0; b < 2; b++) begin
      if (lf_fl[b]) begin
        fl_gnt = fl_gnt | fl_pick[b];
      end
    end
  end

  // ------------------------------------------------------------------
  // Bank registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nd_men_q <= '0;
      nd_wen_q <= '0;
      nd_ren_q <= '0;
      nd_addr_q <= '0;
      nd_din_q <= '0;
      lf_men_q <= '0;
      lf_wen_q <= '0;
      lf_ren_q <= '0;
      lf_addr_q <= '0;
      lf_din_q <= '0;
      lf_wkind_q[0] <= W_WORD;
      lf_wkind_q[1] <= W_WORD;
    end else begin
      for (int b = 0; b < 2; b++) begin
        // node bank b: only the store unit writes, so the data follows it
        nd_din_q[b] <= st_nd_wdata[b];
        if (st_nd_req[b]) begin
          nd_men_q[b] <= 1'b1;
          nd_wen_q[b] <= st_nd_we[b];
          nd_ren_q[b] <= !st_nd_we[b];
          nd_addr_q[b] <= st_nd_addr[b];
        end else if (ds_nd_req[b]) begin
          nd_men_q[b] <= 1'b1;
          nd_wen_q[b] <= 1'b0;
          nd_ren_q[b] <= 1'b1;
          nd_addr_q[b] <= ds_nd_addr[b];
        end else begin
          nd_men_q[b] <= 1'b0;
          nd_wen_q[b] <= 1'b0;
          nd_ren_q[b] <= 1'b0;
        end
        // leaf bank b
        if (st_lf_req[b]) begin
          lf_men_q[b] <= 1'b1;
          lf_wen_q[b] <= st_lf_we[b];
          lf_ren_q[b] <= !st_lf_we[b];
          lf_addr_q[b] <= st_lf_addr[b];
          lf_din_q[b] <= st_lf_wdata[b];
          lf_wkind_q[b] <= W_WORD;
        end else if (lf_cl[b]) begin
          lf_men_q[b] <= 1'b1;
          lf_wen_q[b] <= 1'b1;
          lf_ren_q[b] <= 1'b0;
          lf_addr_q[b] <= cl_slot[SLOT_W-1:1];
          lf_din_q[b] <= {cl_label, 48'd0};
          lf_wkind_q[b] <= W_CLAIM;
        end else if (lf_fl[b]) begin
          lf_men_q[b] <= 1'b1;
          lf_wen_q[b] <= 1'b1;
          lf_ren_q[b] <= 1'b0;
          lf_addr_q[b] <= fl_pick_slot[b][SLOT_W-1:1];
          lf_wkind_q[b] <= W_FLAG;
        end else if (lf_sc[b]) begin
          lf_men_q[b] <= 1'b1;
          lf_wen_q[b] <= 1'b0;
          lf_ren_q[b] <= 1'b1;
          lf_addr_q[b] <= sc_slot[SLOT_W-1:1];
        end else begin
          lf_men_q[b] <= 1'b0;
          lf_wen_q[b] <= 1'b0;
          lf_ren_q[b] <= 1'b0;
        end
      end
    end
  end

  // data and mask at the leaf banks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lf_din[b] = {2'b00, (lf_wkind_q[b] == W_FLAG), (lf_wkind_q[b] == W_CLAIM), lf_din_q[b]};
      case (lf_wkind_q[b])
        W_CLAIM: lf_bm[b] = CLAIM_MASK;
        W_FLAG:  lf_bm[b] = FLAG_MASK;
        default: lf_bm[b] = '1;
      endcase
    end
  end

  // Read data registered at the macro edge, with no logic before the
  // register: it loads every cycle, and the macro output holds the word of
  // its last read, so the register holds the word in the cycle after the
  // macro output of the read, the one cycle in which the reader uses it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_nd_q <= '0;
      rd_lf_q <= '0;
    end else begin
      rd_nd_q <= nd_dout;
      rd_lf_q <= lf_dout;
    end
  end

  // ------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_bank
    orc_sram_512x32 u_node (
      .clk  (clk),
      .men  (nd_men_q[b]),
      .wen  (nd_wen_q[b]),
      .ren  (nd_ren_q[b]),
      .addr (nd_addr_q[b]),
      .din  (nd_din_q[b]),
      .bm   ({32{1'b1}}),
      .dout (nd_dout[b])
    );
    orc_sram_512x64 u_leaf (
      .clk  (clk),
      .men  (lf_men_q[b]),
      .wen  (lf_wen_q[b]),
      .ren  (lf_ren_q[b]),
      .addr (lf_addr_q[b]),
      .din  (lf_din[b]),
      .bm   (lf_bm[b]),
      .dout (lf_dout[b])
    );
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  // A claim write is never held back (the forwarding window counts on it),
  // and comes only where a claim was possible.
  a_claim_hold : assert property (@(posedge clk) disable iff (!rst_n) cl_req |-> cl_hold);
  // A claim write is never held back (the forwarding window counts on it).
  a_claim_granted : assert property (@(posedge clk) disable iff (!rst_n) cl_req |-> cl_gnt);
  // The store unit and the others never want a leaf bank in the same cycle.
  a_leaf_exclusive : assert property (@(posedge clk) disable iff (!rst_n) !(|st_lf_req && (cl_req || cl_hold || (|fl_req) || sc_req)));
  // The build and the descent never want one node bank in the same cycle.
  a_node_exclusive : assert property (@(posedge clk) disable iff (!rst_n) !(|(st_nd_req & ds_nd_req)));

endmodule
