// ============================================================================
// orc_sequencer.sv : frame phases, seeds, sweeps and cluster close
// ============================================================================

module orc_sequencer
  import orc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                frame_start,
  input  logic                load_done,
  input  logic                end_accepted,

  input  logic [RADIUS_W-1:0] radius_reg,
  input  logic [MINPTS_W-1:0] min_points_reg,
  output logic [RADIUS_W-1:0] frame_radius,
  output logic [MINPTS_W-1:0] frame_min_points,
  output logic                config_load,

  input  logic [TILES-1:0]    build_done,

  output logic                op_valid,
  output logic [1:0]          op_code,
  output logic [TILES-1:0]    op_mask,
  output logic [LABEL_W-1:0]  op_label,
  output logic                expand,
  input  logic                query_idle,
  input  logic                credits_full,

  input  logic                frontier_empty,
  input  logic                drop_flag,
  output logic                drop_clear,
  output logic                push_valid,

  input  logic                result_valid,
  input  logic [1:0]          result_tile,
  input  logic [1:0]          result_kind,
  output logic                result_take,
  output logic                done_valid,

  input  logic                rec_ready,
  output logic                rec_valid,
  output logic [LABEL_W-1:0]  rec_label,
  output logic                close_cmd,
  output logic                end_cmd,

  output logic [2:0]          phase,
  output logic [12:0]         clusters,
  output logic [31:0]         cycles
);

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_LOAD,
    SEQ_BUILD_SEND,
    SEQ_BUILD_WAIT,
    SEQ_SEED_SEND,
    SEQ_SEED_WAIT,
    SEQ_EXPAND,
    SEQ_SWEEP_WAIT,
    SEQ_END_SEND,
    SEQ_OUTPUT
  } seq_state_t;

  seq_state_t       state_q;
  logic [12:0]      label_q;
  logic [TILES-1:0] exhausted_q;
  logic [TILES-1:0] low_seen_q;
  logic [2:0]       sweep_done_q;
  logic [1:0]       seed_tile;
  logic             close_ready;
  logic             needs_record;
  logic             sweeping;

  // --------------------------------------------------------------------------
  // Frame configuration
  // --------------------------------------------------------------------------
  logic [RADIUS_W-1:0] frame_radius_q;
  logic [MINPTS_W-1:0] frame_min_points_q;
  logic                config_load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_radius_q     <= RADIUS_RESET;
      frame_min_points_q <= MIN_POINTS_RESET;
      config_load_q      <= 1'b0;
    end else begin
      config_load_q <= frame_start;
      if (frame_start) begin
        frame_radius_q     <= radius_reg;
        frame_min_points_q <= min_points_reg;
      end
    end
  end

  assign frame_radius     = frame_radius_q;
  assign frame_min_points = frame_min_points_q;
  assign config_load      = config_load_q;

  // --------------------------------------------------------------------------
  // Result handling
  // --------------------------------------------------------------------------
  // Sweep points were labelled when first claimed, so they are pushed again
  // without a second label record.
  assign sweeping     = (state_q == SEQ_SWEEP_WAIT);
  assign needs_record = (result_kind == RES_SEED) | ((result_kind == RES_POINT) & ~sweeping);
  assign result_take  = result_valid & (~needs_record | rec_ready);
  assign rec_valid    = result_take & needs_record;
  assign rec_label    = label_q[LABEL_W-1:0];
  assign push_valid   = result_take & ((result_kind == RES_POINT) | (result_kind == RES_SEED));
  assign done_valid   = result_take & (result_kind == RES_DONE) & ~sweeping;

  // --------------------------------------------------------------------------
  // Seeds, sweeps and close
  // --------------------------------------------------------------------------
  always_comb begin
    seed_tile = 2'd3;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (!exhausted_q[t]) begin
        seed_tile = 2'(t);
      end
    end
  end

  assign close_ready = frontier_empty & query_idle & credits_full & ~result_valid;

  always_comb begin
    op_valid   = 1'b0;
    op_code    = OP_QUERY;
    op_mask    = '0;
    op_label   = label_q[LABEL_W-1:0];
    drop_clear = 1'b0;
    close_cmd  = 1'b0;
    end_cmd    = 1'b0;
    case (state_q)
      SEQ_BUILD_SEND: begin
        op_valid = 1'b1;
        op_code  = OP_BUILD;
        op_mask  = '1;
      end
      SEQ_SEED_SEND: begin
        if (!(&exhausted_q)) begin
          op_valid = 1'b1;
          op_code  = OP_SEED;
          op_mask[seed_tile] = 1'b1;
        end
      end
      SEQ_EXPAND: begin
        if (close_ready && drop_flag) begin
          op_valid   = 1'b1;
          op_code    = OP_SWEEP;
          op_mask    = '1;
          drop_clear = 1'b1;
        end else if (close_ready) begin
          close_cmd = 1'b1;
        end
      end
      SEQ_END_SEND: begin
        end_cmd = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign expand = (state_q == SEQ_EXPAND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= SEQ_IDLE;
      label_q      <= '0;
      exhausted_q  <= '0;
      low_seen_q   <= '0;
      sweep_done_q <= '0;
    end else begin
      low_seen_q <= low_seen_q | ~build_done;
      case (state_q)
        SEQ_IDLE: begin
          if (frame_start) begin
            state_q     <= SEQ_LOAD;
            label_q     <= '0;
            exhausted_q <= '0;
            low_seen_q  <= '0;
          end
        end
        SEQ_LOAD: begin
          if (load_done) begin
            state_q <= SEQ_BUILD_SEND;
          end
        end
        SEQ_BUILD_SEND: begin
          state_q <= SEQ_BUILD_WAIT;
        end
        SEQ_BUILD_WAIT: begin
          if (&(low_seen_q & build_done)) begin
            state_q <= SEQ_SEED_SEND;
          end
        end
        SEQ_SEED_SEND: begin
          state_q <= (&exhausted_q) ? SEQ_END_SEND : SEQ_SEED_WAIT;
        end
        SEQ_SEED_WAIT: begin
          if (result_take && result_kind == RES_SEED) begin
            state_q <= SEQ_EXPAND;
          end else if (result_take && result_kind == RES_NOSEED) begin
            exhausted_q[result_tile] <= 1'b1;
            state_q <= SEQ_SEED_SEND;
          end
        end
        SEQ_EXPAND: begin
          if (close_ready && drop_flag) begin
            sweep_done_q <= '0;
            state_q      <= SEQ_SWEEP_WAIT;
          end else if (close_ready) begin
            label_q <= label_q + 13'd1;
            state_q <= SEQ_SEED_SEND;
          end
        end
        SEQ_SWEEP_WAIT: begin
          if (result_take && result_kind == RES_DONE) begin
            sweep_done_q <= sweep_done_q + 3'd1;
          end
          if (sweep_done_q == 3'(TILES)) begin
            state_q <= SEQ_EXPAND;
          end
        end
        SEQ_END_SEND: begin
          state_q <= SEQ_OUTPUT;
        end
        SEQ_OUTPUT: begin
          if (end_accepted) begin
            state_q <= SEQ_IDLE;
          end
        end
        default: begin
          state_q <= SEQ_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Phase, figures and frame cycles
  // --------------------------------------------------------------------------
  // The first point was accepted one cycle before frame_start, so the count
  // starts at 2. The end record was accepted one cycle before end_accepted,
  // and the count then holds the frame's figure.
  logic [31:0] cycles_q;

  always_comb begin
    case (state_q)
      SEQ_IDLE:                                          phase = PHASE_IDLE;
      SEQ_LOAD:                                          phase = PHASE_LOAD;
      SEQ_BUILD_SEND, SEQ_BUILD_WAIT:                    phase = PHASE_BUILD;
      SEQ_END_SEND, SEQ_OUTPUT:                          phase = PHASE_OUTPUT;
      default:                                           phase = PHASE_CLUSTER;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_q <= '0;
    end else if (frame_start) begin
      cycles_q <= 32'd2;
    end else if (state_q != SEQ_IDLE) begin
      cycles_q <= cycles_q + 32'd1;
    end
  end

  assign clusters = label_q;
  assign cycles   = cycles_q;

endmodule
