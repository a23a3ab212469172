// ============================================================================
// orc_port_trace.sv : per-cycle port traces of orc_top and orc_tile
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Top level, one file for each clock domain
// ----------------------------------------------------------------------------
// With +port_trace=PREFIX each domain writes PREFIX.DOMAIN: a line of field
// names and widths, then the cycle number and the hex value of all fields
// at every rising edge whose values differ from the edge before, and last
// the number of edges. The values are read in the active region of the
// edge, before the design's nonblocking updates, as the benches read them.
module orc_top_port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        pt_valid,
  input logic        pt_ready,
  input logic [47:0] pt_data,
  input logic        pt_last,
  input logic        lb_valid,
  input logic        lb_ready,
  input logic [63:0] lb_data,
  input logic        rp_clk,
  input logic        rp_rst_n,
  input logic        rp_req,
  input logic        rp_ack,
  input logic        rp_write,
  input logic [5:0]  rp_addr,
  input logic [15:0] rp_wdata,
  input logic [15:0] rp_rdata,
  input logic        scan_en,
  input logic        scan_mode,
  input logic [19:0] scan_in,
  input logic [19:0] scan_out
);

  // Core clock domain
  wire [$bits({rst_n, scan_en, scan_mode, scan_in, pt_valid, pt_data, pt_last, lb_ready,
               pt_ready, lb_valid, lb_data, scan_out})-1:0] core_values =
    {rst_n, scan_en, scan_mode, scan_in, pt_valid, pt_data, pt_last, lb_ready,
     pt_ready, lb_valid, lb_data, scan_out};

  string  prefix;
  int     core_file = 0;
  longint core_cycle = 0;
  logic [$bits(core_values)-1:0] core_last;

  initial
    if ($value$plusargs("port_trace=%s", prefix)) begin
      core_file = $fopen({prefix, ".clk"}, "w");
      $fdisplay(core_file, "fields rst_n:%0d scan_en:%0d scan_mode:%0d scan_in:%0d pt_valid:%0d pt_data:%0d %s",
                $bits(rst_n), $bits(scan_en), $bits(scan_mode), $bits(scan_in), $bits(pt_valid),
                $bits(pt_data), $sformatf("pt_last:%0d lb_ready:%0d pt_ready:%0d lb_valid:%0d lb_data:%0d scan_out:%0d",
                $bits(pt_last), $bits(lb_ready), $bits(pt_ready), $bits(lb_valid), $bits(lb_data),
                $bits(scan_out)));
    end

  always @(posedge clk) begin
    if (core_file != 0 && (core_cycle == 0 || core_values !== core_last))
      $fdisplay(core_file, "%0d %h", core_cycle, core_values);
    core_last = core_values;
    core_cycle++;
  end

  // Register-port clock domain
  wire [$bits({rp_rst_n, rp_req, rp_write, rp_addr, rp_wdata, rp_ack, rp_rdata})-1:0] port_values =
    {rp_rst_n, rp_req, rp_write, rp_addr, rp_wdata, rp_ack, rp_rdata};

  int     port_file = 0;
  longint port_cycle = 0;
  logic [$bits(port_values)-1:0] port_last;

  initial
    if ($value$plusargs("port_trace=%s", prefix)) begin
      port_file = $fopen({prefix, ".rp_clk"}, "w");
      $fdisplay(port_file, "fields rp_rst_n:%0d rp_req:%0d rp_write:%0d rp_addr:%0d rp_wdata:%0d rp_ack:%0d rp_rdata:%0d",
                $bits(rp_rst_n), $bits(rp_req), $bits(rp_write), $bits(rp_addr), $bits(rp_wdata),
                $bits(rp_ack), $bits(rp_rdata));
    end

  always @(posedge rp_clk) begin
    if (port_file != 0 && (port_cycle == 0 || port_values !== port_last))
      $fdisplay(port_file, "%0d %h", port_cycle, port_values);
    port_last = port_values;
    port_cycle++;
  end

  final begin
    if (core_file != 0) begin
      $fdisplay(core_file, "end %0d", core_cycle);
      $fclose(core_file);
    end
    if (port_file != 0) begin
      $fdisplay(port_file, "end %0d", port_cycle);
      $fclose(port_file);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Search tile, one clock domain
// ----------------------------------------------------------------------------
module orc_tile_port_trace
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
  input logic [LABEL_W-1:0]  qry_label,
  input logic                qry_owner,
  input logic [SLOT_W-1:0]   qry_slot,
  input logic                res_valid,
  input logic [1:0]          res_kind,
  input logic [CODE_W-1:0]   res_point,
  input logic [SLOT_W-1:0]   res_slot,
  input logic                res_credit,
  input logic [RADIUS_W-1:0] cfg_radius,
  input logic [RSQ_W-1:0]    cfg_radius_sq,
  input logic [COUNT_W-1:0]  sts_count,
  input logic                sts_full,
  input logic                sts_build_done,
  input logic                scan_en,
  input logic                scan_mode,
  input logic [3:0]          scan_in,
  input logic [3:0]          scan_out
);

  wire [$bits({rst_n, bld_start, bld_valid, bld_point, qry_valid, qry_op, qry_point, qry_label, qry_owner,
               qry_slot, res_credit, cfg_radius, cfg_radius_sq, scan_en, scan_mode, scan_in, res_valid,
               res_kind, res_point, res_slot, sts_count, sts_full, sts_build_done, scan_out})-1:0] values =
    {rst_n, bld_start, bld_valid, bld_point, qry_valid, qry_op, qry_point, qry_label, qry_owner,
     qry_slot, res_credit, cfg_radius, cfg_radius_sq, scan_en, scan_mode, scan_in, res_valid,
     res_kind, res_point, res_slot, sts_count, sts_full, sts_build_done, scan_out};

  string  prefix;
  int     file = 0;
  longint cycle = 0;
  logic [$bits(values)-1:0] last;

  initial
    if ($value$plusargs("port_trace=%s", prefix)) begin
      file = $fopen({prefix, ".clk"}, "w");
      $fdisplay(file, "fields rst_n:%0d bld_start:%0d bld_valid:%0d bld_point:%0d qry_valid:%0d qry_op:%0d %s %s %s",
                $bits(rst_n), $bits(bld_start), $bits(bld_valid), $bits(bld_point), $bits(qry_valid),
                $bits(qry_op),
                $sformatf("qry_point:%0d qry_label:%0d qry_owner:%0d qry_slot:%0d res_credit:%0d cfg_radius:%0d",
                          $bits(qry_point), $bits(qry_label), $bits(qry_owner), $bits(qry_slot),
                          $bits(res_credit), $bits(cfg_radius)),
                $sformatf("cfg_radius_sq:%0d scan_en:%0d scan_mode:%0d scan_in:%0d res_valid:%0d res_kind:%0d",
                          $bits(cfg_radius_sq), $bits(scan_en), $bits(scan_mode), $bits(scan_in),
                          $bits(res_valid), $bits(res_kind)),
                $sformatf("res_point:%0d res_slot:%0d sts_count:%0d sts_full:%0d sts_build_done:%0d scan_out:%0d",
                          $bits(res_point), $bits(res_slot), $bits(sts_count), $bits(sts_full),
                          $bits(sts_build_done), $bits(scan_out)));
    end

  always @(posedge clk) begin
    if (file != 0 && (cycle == 0 || values !== last))
      $fdisplay(file, "%0d %h", cycle, values);
    last = values;
    cycle++;
  end

  final
    if (file != 0) begin
      $fdisplay(file, "end %0d", cycle);
      $fclose(file);
    end

endmodule
