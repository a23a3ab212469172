// ============================================================================
// orc_regs.sv : register port crossing and register file
// ============================================================================

module orc_regs
  import orc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                core_reset_n,
  input  logic                rp_clk,
  input  logic                rp_rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,

  input  logic                rp_req,
  output logic                rp_ack,
  input  logic                rp_write,
  input  logic [5:0]          rp_addr,
  input  logic [15:0]         rp_wdata,
  output logic [15:0]         rp_rdata,

  output logic [RADIUS_W-1:0] radius,
  output logic [MINPTS_W-1:0] min_points,

  input  logic [2:0]          phase,
  input  logic [TILES-1:0]    overflow,
  input  logic [12:0]         points,
  input  logic [12:0]         dropped,
  input  logic [12:0]         clusters,
  input  logic [8:0]          boxes,
  input  logic [11:0]         boxes_dropped,
  input  logic [31:0]         cycles,
  input  logic                end_accepted
);

  // --------------------------------------------------------------------------
  // Register-port front end
  // --------------------------------------------------------------------------
  // An accepted request stays pending until the core answers it. It is
  // passed to the core only while the core is seen running on rp_clk
  // (core_reset_n is the reset port itself), so the core's request
  // synchronizer always leaves reset with the request low. rp_ack is held
  // here until rp_req falls, also across a core reset. The held address,
  // data and write flag load only when a request starts, so neither reset
  // needs to clear them.
  logic        core_run_rp;
  logic        frontend_run_q;
  logic        pending_q;
  logic        request_q;
  logic        ack_port_q;
  logic        ack_rp;
  logic        request_start;
  logic        held_write_q;
  logic [5:0]  held_addr_q;
  logic [15:0] held_wdata_q;

  orc_reset_sync u_core_state_sync (
    .clk        (rp_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_run_rp)
  );

  assign request_start = rp_req & ~pending_q & ~ack_port_q & ~ack_rp & frontend_run_q;

  always_ff @(posedge rp_clk or negedge rp_rst_n) begin
    if (!rp_rst_n) begin
      frontend_run_q <= 1'b0;
      pending_q      <= 1'b0;
      request_q      <= 1'b0;
      ack_port_q     <= 1'b0;
    end else begin
      frontend_run_q <= 1'b1;
      if (request_start) begin
        pending_q <= 1'b1;
      end else if (ack_rp) begin
        pending_q <= 1'b0;
      end
      request_q  <= (request_start | (pending_q & ~ack_rp)) & core_run_rp;
      ack_port_q <= rp_req & (ack_port_q | (pending_q & ack_rp));
    end
  end

  always_ff @(posedge rp_clk) begin
    if (request_start) begin
      held_write_q <= rp_write;
      held_addr_q  <= rp_addr;
      held_wdata_q <= rp_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing into the core and back
  // --------------------------------------------------------------------------
  logic        request_core;
  logic        ack_q;
  logic        access;
  logic [15:0] read_value;
  logic [15:0] rdata_q;

  orc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_core)
  );

  orc_sync u_ack_sync (
    .clk   (rp_clk),
    .rst_n (rp_rst_n),
    .d     (ack_q),
    .q     (ack_rp)
  );

  assign access = request_core & ~ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_core;
    end
  end

  // Read data holds until the next read, through either reset
  always_ff @(posedge clk) begin
    if (access && !held_write_q) begin
      rdata_q <= read_value;
    end
  end

  assign rp_ack   = ack_port_q;
  assign rp_rdata = rdata_q;

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------
  logic [RADIUS_W-1:0] radius_value_q;
  logic [MINPTS_W-1:0] min_points_q;
  logic [15:0]         scratch_q;
  logic                write_access;

  assign write_access = access & held_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radius_value_q <= RADIUS_RESET;
      min_points_q   <= MIN_POINTS_RESET;
      scratch_q      <= '0;
    end else if (write_access) begin
      case (held_addr_q)
        REG_RADIUS:     radius_value_q <= held_wdata_q[RADIUS_W-1:0];
        REG_MIN_POINTS: min_points_q   <= held_wdata_q[MINPTS_W-1:0];
        REG_SCRATCH:    scratch_q      <= held_wdata_q;
        default: begin
        end
      endcase
    end
  end

  assign radius     = radius_value_q;
  assign min_points = min_points_q;

  // --------------------------------------------------------------------------
  // Last-frame registers
  // --------------------------------------------------------------------------
  logic        last_clk;
  logic [15:0] frames_q;
  logic [12:0] last_points_q;
  logic [12:0] last_clusters_q;
  logic [8:0]  last_boxes_q;
  logic [12:0] last_dropped_q;
  logic [11:0] last_boxdrop_q;
  logic [31:0] last_cycles_q;

  orc_clock_gate u_last_gate (
    .clk     (clk),
    .en      (end_accepted),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_q        <= '0;
      last_points_q   <= '0;
      last_clusters_q <= '0;
      last_boxes_q    <= '0;
      last_dropped_q  <= '0;
      last_boxdrop_q  <= '0;
      last_cycles_q   <= '0;
    end else begin
      frames_q        <= frames_q + 16'd1;
      last_points_q   <= points;
      last_clusters_q <= clusters;
      last_boxes_q    <= boxes;
      last_dropped_q  <= dropped;
      last_boxdrop_q  <= boxes_dropped;
      last_cycles_q   <= cycles;
    end
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------
  logic [9:0] status;

  assign status = {(boxes_dropped != '0), (dropped != '0), overflow, 1'b0, phase};

  always_comb begin
    case (held_addr_q)
      REG_ID:            read_value = ID_VALUE;
      REG_RADIUS:        read_value = 16'(radius_value_q);
      REG_MIN_POINTS:    read_value = 16'(min_points_q);
      REG_STATUS:        read_value = 16'(status);
      REG_FRAMES:        read_value = frames_q;
      REG_LAST_POINTS:   read_value = 16'(last_points_q);
      REG_LAST_CLUSTERS: read_value = 16'(last_clusters_q);
      REG_LAST_BOXES:    read_value = 16'(last_boxes_q);
      REG_LAST_DROPPED:  read_value = 16'(last_dropped_q);
      REG_LAST_BOXDROP:  read_value = 16'(last_boxdrop_q);
      REG_CYCLES_LO:     read_value = last_cycles_q[15:0];
      REG_CYCLES_HI:     read_value = last_cycles_q[31:16];
      REG_SCRATCH:       read_value = scratch_q;
      default:           read_value = '0;
    endcase
  end

endmodule
