// ============================================================================
// orc_query.sv : query box, tile mask and broadcast on qry_
// ============================================================================

module orc_query
  import orc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [RADIUS_W-1:0]     radius,
  input  logic [TILES*TILES-1:0]  spill_map,
  input  logic [LABEL_W-1:0]      label,
  input  logic                    expand,

  input  logic                    head_valid,
  input  logic [59:0]             head_entry,
  output logic                    head_pop,

  input  logic                    op_valid,
  input  logic [1:0]              op_code,
  input  logic [TILES-1:0]        op_mask,
  input  logic [LABEL_W-1:0]      op_label,

  input  logic                    done_valid,
  input  logic [1:0]              done_tile,

  output logic [TILES-1:0]        qry_valid,
  output logic [1:0]              qry_op,
  output logic [CODE_W-1:0]       qry_point,
  output logic [LABEL_W-1:0]      qry_label,
  output logic [TILES-1:0]        qry_owner,
  output logic [SLOT_W-1:0]       qry_slot,

  output logic                    idle,
  output logic                    credits_full
);

  localparam int CREDIT_W = $clog2(QUERY_CONTEXTS + 1);

  function automatic logic [1:0] fold(input logic [5:0] coarse);
    return coarse[1:0] ^ coarse[3:2] ^ coarse[5:4];
  endfunction

  function automatic logic [1:0] home_tile(input logic [5:0] cell_x, input logic [5:0] cell_y,
                                           input logic [5:0] cell_z);
    logic [1:0] fold_y;
    fold_y = fold(cell_y);
    return fold(cell_x) ^ {fold_y[0], fold_y[1]} ^ fold(cell_z);
  endfunction

  // --------------------------------------------------------------------------
  // Box stage
  // --------------------------------------------------------------------------
  // Each bound is formed with one extra bit and clamped to the code range,
  // then only its coarse cell is kept.
  logic              box_valid_q;
  logic [CODE_W-1:0] box_code_q;
  logic [1:0]        box_owner_q;
  logic [SLOT_W-1:0] box_slot_q;
  logic [5:0]        low_cell_q  [3];
  logic [5:0]        high_cell_q [3];
  logic              box_load;
  logic              box_advance;
  logic [15:0]       centre [3];
  logic [16:0]       low    [3];
  logic [16:0]       high   [3];
  logic [5:0]        low_cell  [3];
  logic [5:0]        high_cell [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int i = 0; i < 16; i++) begin
        centre[axis][i] = head_entry[3*i+axis];
      end
      low[axis]  = {1'b0, centre[axis]} - {8'd0, radius};
      high[axis] = {1'b0, centre[axis]} + {8'd0, radius};
      low_cell[axis]  = low[axis][16]  ? 6'd0  : low[axis][15:10];
      high_cell[axis] = high[axis][16] ? 6'd63 : high[axis][15:10];
    end
  end

  assign box_load = expand & head_valid & (~box_valid_q | box_advance);
  assign head_pop = box_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_valid_q <= 1'b0;
    end else if (box_load) begin
      box_valid_q <= 1'b1;
    end else if (box_advance) begin
      box_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (box_load) begin
      box_code_q  <= head_entry[CODE_W-1:0];
      box_slot_q  <= head_entry[57:48];
      box_owner_q <= head_entry[59:58];
      for (int axis = 0; axis < 3; axis++) begin
        low_cell_q[axis]  <= low_cell[axis];
        high_cell_q[axis] <= high_cell[axis];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mask stage
  // --------------------------------------------------------------------------
  logic              mask_valid_q;
  logic [CODE_W-1:0] mask_code_q;
  logic [1:0]        mask_owner_q;
  logic [SLOT_W-1:0] mask_slot_q;
  logic [TILES-1:0]  mask_q;
  logic              mask_issue;
  logic [TILES-1:0]  home_mask;
  logic [TILES-1:0]  mask;

  always_comb begin
    home_mask = '0;
    for (int corner = 0; corner < 8; corner++) begin
      home_mask[home_tile(corner[0] ? high_cell_q[0] : low_cell_q[0],
                          corner[1] ? high_cell_q[1] : low_cell_q[1],
                          corner[2] ? high_cell_q[2] : low_cell_q[2])] = 1'b1;
    end
    mask = home_mask;
    mask[box_owner_q] = 1'b1;
    for (int home = 0; home < TILES; home++) begin
      if (home_mask[home]) begin
        mask = mask | spill_map[home*TILES +: TILES];
      end
    end
  end

  assign box_advance = box_valid_q & (~mask_valid_q | mask_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid_q <= 1'b0;
    end else if (box_advance) begin
      mask_valid_q <= 1'b1;
    end else if (mask_issue) begin
      mask_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (box_advance) begin
      mask_code_q  <= box_code_q;
      mask_owner_q <= box_owner_q;
      mask_slot_q  <= box_slot_q;
      mask_q       <= mask;
    end
  end

  // --------------------------------------------------------------------------
  // Query credits
  // --------------------------------------------------------------------------
  logic [CREDIT_W-1:0] credit_q [TILES];
  logic [TILES-1:0]    credit_free;
  logic [TILES-1:0]    credit_full;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      credit_free[t] = (credit_q[t] != '0);
      credit_full[t] = (credit_q[t] == CREDIT_W'(QUERY_CONTEXTS));
    end
  end

  assign mask_issue = mask_valid_q & ~op_valid & ((mask_q & ~credit_free) == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        credit_q[t] <= CREDIT_W'(QUERY_CONTEXTS);
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        credit_q[t] <= credit_q[t] - CREDIT_W'(mask_issue & mask_q[t]) + CREDIT_W'(done_valid && done_tile == 2'(t));
      end
    end
  end

  assign idle         = ~box_valid_q & ~mask_valid_q;
  assign credits_full = &credit_full;

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------
  logic [TILES-1:0]   send_valid_q;
  logic [TILES-1:0]   send_owner_q;
  logic [1:0]         send_op_q;
  logic [CODE_W-1:0]  send_point_q;
  logic [LABEL_W-1:0] send_label_q;
  logic [SLOT_W-1:0]  send_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid_q <= '0;
      send_owner_q <= '0;
    end else begin
      send_owner_q <= '0;
      if (op_valid) begin
        send_valid_q <= op_mask;
      end else if (mask_issue) begin
        send_valid_q <= mask_q;
        send_owner_q[mask_owner_q] <= 1'b1;
      end else begin
        send_valid_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      send_op_q    <= op_code;
      send_label_q <= op_label;
    end else begin
      send_op_q    <= OP_QUERY;
      send_label_q <= label;
    end
    send_point_q <= mask_code_q;
    send_slot_q  <= mask_slot_q;
  end

  assign qry_valid = send_valid_q;
  assign qry_owner = send_owner_q;
  assign qry_op    = send_op_q;
  assign qry_point = send_point_q;
  assign qry_label = send_label_q;
  assign qry_slot  = send_slot_q;

endmodule
