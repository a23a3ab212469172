// ============================================================================
// orc_labeler.sv : label records, box table and label stream output
// ============================================================================

module orc_labeler
  import orc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                frame_start,
  input  logic [MINPTS_W-1:0] min_points,

  input  logic                rec_valid,
  input  logic [LABEL_W-1:0]  rec_label,
  input  logic [CODE_W-1:0]   rec_code,
  output logic                rec_ready,
  input  logic                close_cmd,
  input  logic                end_cmd,

  input  logic [TILES-1:0]    overflow,
  input  logic [12:0]         dropped,
  input  logic [12:0]         clusters,
  input  logic [12:0]         points,

  output logic                lb_valid,
  input  logic                lb_ready,
  output logic [63:0]         lb_data,
  output logic                end_taken,
  output logic                end_accepted,

  output logic [8:0]          boxes,
  output logic [11:0]         boxes_dropped
);

  localparam int OUT_DEPTH = 4;
  localparam int CREDIT_W  = $clog2(OUT_DEPTH + 1);

  localparam logic [1:0] ITEM_LABEL = 2'd0;
  localparam logic [1:0] ITEM_CLOSE = 2'd1;
  localparam logic [1:0] ITEM_END   = 2'd2;

  // --------------------------------------------------------------------------
  // Record credits
  // --------------------------------------------------------------------------
  // The sender holds one credit for each entry of the output buffer at the
  // east edge. A credit comes back through two registers when a label record
  // leaves on lb_.
  logic [CREDIT_W-1:0] credit_q;
  logic                return_q;
  logic                return_band_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q      <= CREDIT_W'(OUT_DEPTH);
      return_band_q <= 1'b0;
    end else begin
      credit_q      <= credit_q - CREDIT_W'(rec_valid) + CREDIT_W'(return_band_q);
      return_band_q <= return_q;
    end
  end

  assign rec_ready = (credit_q != '0);

  // --------------------------------------------------------------------------
  // Band stage
  // --------------------------------------------------------------------------
  logic        band_valid_q;
  logic [1:0]  band_item_q;
  logic [63:0] band_record_q;
  logic [15:0] coord [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      for (int i = 0; i < 16; i++) begin
        coord[axis][i] = rec_code[3*i+axis];
      end
      coord[axis][15] = ~coord[axis][15];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_valid_q <= 1'b0;
      band_item_q  <= ITEM_LABEL;
    end else begin
      band_valid_q <= rec_valid | close_cmd | end_cmd;
      if (close_cmd) begin
        band_item_q <= ITEM_CLOSE;
      end else if (end_cmd) begin
        band_item_q <= ITEM_END;
      end else begin
        band_item_q <= ITEM_LABEL;
      end
    end
  end

  always_ff @(posedge clk) begin
    band_record_q <= {REC_LABEL, 2'b00, rec_label, coord[2], coord[1], coord[0]};
  end

  logic band_label;
  logic band_close;
  logic band_end;

  assign band_label = band_valid_q & (band_item_q == ITEM_LABEL);
  assign band_close = band_valid_q & (band_item_q == ITEM_CLOSE);
  assign band_end   = band_valid_q & (band_item_q == ITEM_END);

  // --------------------------------------------------------------------------
  // Open cluster
  // --------------------------------------------------------------------------
  logic                       open_q;
  logic [LABEL_W-1:0]         cluster_label_q;
  logic [12:0]                cluster_count_q;
  logic signed [15:0]         minimum_q [3];
  logic signed [15:0]         maximum_q [3];
  logic signed [15:0]         point     [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      point[axis] = band_record_q[16*axis +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q          <= 1'b0;
      cluster_label_q <= '0;
      cluster_count_q <= '0;
      for (int axis = 0; axis < 3; axis++) begin
        minimum_q[axis] <= '0;
        maximum_q[axis] <= '0;
      end
    end else if (frame_start) begin
      open_q <= 1'b0;
    end else if (band_label) begin
      open_q <= 1'b1;
      if (!open_q) begin
        cluster_label_q <= band_record_q[59:48];
        cluster_count_q <= 13'd1;
        for (int axis = 0; axis < 3; axis++) begin
          minimum_q[axis] <= point[axis];
          maximum_q[axis] <= point[axis];
        end
      end else begin
        cluster_count_q <= cluster_count_q + 13'd1;
        for (int axis = 0; axis < 3; axis++) begin
          if (point[axis] < minimum_q[axis]) begin
            minimum_q[axis] <= point[axis];
          end
          if (point[axis] > maximum_q[axis]) begin
            maximum_q[axis] <= point[axis];
          end
        end
      end
    end else if (band_close) begin
      open_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Box table
  // --------------------------------------------------------------------------
  // The write takes the open-cluster registers in the cycle after the close,
  // before a later label record can change them.
  logic        box_write_q;
  logic [8:0]  boxes_q;
  logic [11:0] boxes_dropped_q;
  logic        qualifies;

  assign qualifies = (cluster_count_q >= min_points);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_write_q     <= 1'b0;
      boxes_q         <= '0;
      boxes_dropped_q <= '0;
    end else if (frame_start) begin
      box_write_q     <= 1'b0;
      boxes_q         <= '0;
      boxes_dropped_q <= '0;
    end else begin
      box_write_q <= band_close & qualifies & ~boxes_q[8];
      if (band_close && qualifies && boxes_q[8]) begin
        boxes_dropped_q <= boxes_dropped_q + 12'd1;
      end
      if (box_write_q) begin
        boxes_q <= boxes_q + 9'd1;
      end
    end
  end

  assign boxes         = boxes_q;
  assign boxes_dropped = boxes_dropped_q;

  // --------------------------------------------------------------------------
  // Output phase
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_START,
    READ_ISSUE,
    READ_WAIT,
    READ_LOW,
    READ_HIGH,
    READ_END
  } read_state_t;

  read_state_t  read_state_q;
  logic [7:0]   read_index_q;
  logic         reader_push;
  logic [63:0]  reader_record;
  logic         space;
  logic [127:0] bank_dout;
  logic [127:0] box_q;
  logic         box_clk;
  logic [10:0]  dropped_field;
  logic [63:0]  end_record;

  assign dropped_field = (dropped[12:11] != 2'b00) ? 11'h7FF : dropped[10:0];
  assign end_record    = {REC_END, overflow, dropped_field, boxes_dropped_q, boxes_q, clusters, points};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state_q <= READ_IDLE;
      read_index_q <= '0;
    end else begin
      case (read_state_q)
        READ_IDLE: begin
          if (band_end) begin
            read_state_q <= READ_START;
          end
        end
        READ_START: begin
          read_index_q <= '0;
          read_state_q <= (boxes_q == '0) ? READ_END : READ_ISSUE;
        end
        READ_ISSUE: begin
          read_state_q <= READ_WAIT;
        end
        READ_WAIT: begin
          read_state_q <= READ_LOW;
        end
        READ_LOW: begin
          if (space) begin
            read_state_q <= READ_HIGH;
          end
        end
        READ_HIGH: begin
          if (space) begin
            read_index_q <= read_index_q + 8'd1;
            read_state_q <= ({1'b0, read_index_q} + 9'd1 == boxes_q) ? READ_END : READ_ISSUE;
          end
        end
        READ_END: begin
          if (space) begin
            read_state_q <= READ_IDLE;
          end
        end
        default: begin
          read_state_q <= READ_IDLE;
        end
      endcase
    end
  end

  always_comb begin
    reader_push   = 1'b0;
    reader_record = end_record;
    case (read_state_q)
      READ_LOW: begin
        reader_push   = space;
        reader_record = box_q[63:0];
      end
      READ_HIGH: begin
        reader_push   = space;
        reader_record = box_q[127:64];
      end
      READ_END: begin
        reader_push   = space;
      end
      default: begin
      end
    endcase
  end

  orc_sram_256x64 u_box_low (
    .clk  (clk),
    .men  (box_write_q | (read_state_q == READ_ISSUE)),
    .wen  (box_write_q),
    .addr (box_write_q ? boxes_q[7:0] : read_index_q),
    .din  ({REC_BOX_LOW, 2'b00, cluster_label_q, minimum_q[2], minimum_q[1], minimum_q[0]}),
    .dout (bank_dout[63:0])
  );

  orc_sram_256x64 u_box_high (
    .clk  (clk),
    .men  (box_write_q | (read_state_q == READ_ISSUE)),
    .wen  (box_write_q),
    .addr (box_write_q ? boxes_q[7:0] : read_index_q),
    .din  ({REC_BOX_HIGH, 1'b0, cluster_count_q, maximum_q[2], maximum_q[1], maximum_q[0]}),
    .dout (bank_dout[127:64])
  );

  // Box word straight into a register at the macro edge, on a gated clock
  orc_clock_gate u_box_gate (
    .clk     (clk),
    .en      (read_state_q == READ_WAIT),
    .scan_en (scan_en),
    .gclk    (box_clk)
  );

  always_ff @(posedge box_clk) begin
    box_q <= bank_dout;
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------
  // The lb_ register is fed from a three-entry queue, or straight from the
  // input when the queue is empty. A record is written into the queue even
  // when it goes straight on, so lb_ready reaches only the lb_ register and
  // the read side of the queue. Label records always find room because of
  // the credits, and records of the output phase wait for room.
  localparam int SPARE = OUT_DEPTH - 1;

  logic              lb_valid_q;
  logic [63:0]       lb_data_q;
  logic [63:0]       spare_q [SPARE];
  logic [1:0]        spare_write_q;
  logic [1:0]        spare_read_q;
  logic [1:0]        spare_count_q;
  logic              out_pop;
  logic              out_push;
  logic              out_load;
  logic              spare_take;
  logic [63:0]       out_in;
  logic [63:0]       out_next;
  logic [63:0]       spare_head;
  logic              end_taken_q;

  function automatic logic [1:0] spare_step(input logic [1:0] index);
    return (index == 2'(SPARE - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  assign space      = ~(lb_valid_q & (spare_count_q == 2'(SPARE)));
  assign out_push   = band_label | reader_push;
  assign out_in     = band_label ? band_record_q : reader_record;
  assign out_next   = (spare_count_q != 2'd0) ? spare_head : out_in;
  assign out_pop    = lb_valid_q & lb_ready;
  assign out_load   = ~lb_valid_q | lb_ready;
  assign spare_take = out_load & ((spare_count_q != 2'd0) | out_push);

  always_comb begin
    spare_head = spare_q[0];
    for (int i = 1; i < SPARE; i++) begin
      if (spare_read_q == 2'(i)) begin
        spare_head = spare_q[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_valid_q    <= 1'b0;
      spare_write_q <= '0;
      spare_read_q  <= '0;
      spare_count_q <= '0;
      return_q      <= 1'b0;
      end_taken_q   <= 1'b0;
    end else begin
      if (out_load) begin
        lb_valid_q <= (spare_count_q != 2'd0) | out_push;
      end
      if (out_push) begin
        spare_write_q <= spare_step(spare_write_q);
      end
      if (spare_take) begin
        spare_read_q <= spare_step(spare_read_q);
      end
      spare_count_q <= spare_count_q + 2'(out_push) - 2'(spare_take);
      return_q      <= out_pop & (lb_data_q[63:62] == REC_LABEL);
      end_taken_q   <= end_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SPARE; i++) begin
      if (out_push && spare_write_q == 2'(i)) begin
        spare_q[i] <= out_in;
      end
    end
    if (out_load) begin
      lb_data_q <= out_next;
    end
  end

  assign lb_valid     = lb_valid_q;
  assign lb_data      = lb_data_q;
  assign end_taken    = out_pop & (lb_data_q[63:62] == REC_END);
  assign end_accepted = end_taken_q;

endmodule
