// ============================================================================
// orc_tile_bind.sv : port checks bound into every search tile
// ============================================================================

// Bound by module name, so the same file serves the RTL and both netlists,
// whose tile instance names differ.
bind orc_tile orc_tile_monitor tile_monitor (
  .clk            (clk),
  .rst_n          (rst_n),
  .bld_start      (bld_start),
  .bld_valid      (bld_valid),
  .bld_point      (bld_point),
  .qry_valid      (qry_valid),
  .qry_op         (qry_op),
  .qry_point      (qry_point),
  .qry_owner      (qry_owner),
  .qry_slot       (qry_slot),
  .res_valid      (res_valid),
  .res_kind       (res_kind),
  .res_point      (res_point),
  .res_slot       (res_slot),
  .res_credit     (res_credit),
  .sts_count      (sts_count),
  .sts_full       (sts_full),
  .sts_build_done (sts_build_done)
);
