{
  "top": "orc_tile",
  "files": [
    "build/lp/src/rtl/orc_pkg.sv",
    "build/lp/src/rtl/orc_clock_gate.sv",
    "build/lp/src/rtl/orc_reset_sync.sv",
    "build/lp/src/rtl/orc_sram_512x32.sv",
    "build/lp/src/rtl/orc_sram_512x64.sv",
    "build/lp/src/rtl/orc_tile.sv",
    "build/lp/src/rtl/orc_tile_arb.sv",
    "build/lp/src/rtl/orc_tile_context.sv",
    "build/lp/src/rtl/orc_tile_descend.sv",
    "build/lp/src/rtl/orc_tile_scan.sv",
    "build/lp/src/rtl/orc_tile_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "orc_tb",
    "files": [
      "build/lp/src/rtl/orc_frontier.sv",
      "build/lp/src/rtl/orc_intake.sv",
      "build/lp/src/rtl/orc_labeler.sv",
      "build/lp/src/rtl/orc_merge.sv",
      "build/lp/src/rtl/orc_query.sv",
      "build/lp/src/rtl/orc_regs.sv",
      "build/lp/src/rtl/orc_sequencer.sv",
      "build/lp/src/rtl/orc_sram_256x64.sv",
      "build/lp/src/rtl/orc_sram_2p512x32.sv",
      "build/lp/src/rtl/orc_sync.sv",
      "build/lp/src/tb/orc_top_ports.sv",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
      "build/lp/src/tb/orc_tile_monitor.sv",
      "build/lp/src/tb/orc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=directed +cases=big_cluster,overflow_tile",
      "+test=directed +cases=two_boxes,box_limit_256,box_limit_257,stack_pops",
      "+test=directed +cases=faces_r0,faces_r511,dup_points,one_point,dropped_points",
      "+test=directed +cases=box_edges,late_entries,sweep_expanded,sweep_tails,node_limit,frame_pops",
      "+test=backpressure +cases=big_cluster,two_boxes +seed=1",
      "+test=backpressure +cases=overflow_tile,faces_r511 +seed=2",
      "+test=reset_core +cases=two_boxes,overflow_tile +seed=3",
      "+test=reset_core +cases=low_corner,overflow_tile +seed=7",
      "+test=reset_port +cases=overflow_tile +seed=4",
      "+test=reset_transfer +seed=5 +verilator+rand+reset+2",
      "+test=registers +cases=faces_r511,faces_r0,box_limit_257,overflow_tile,dropped_points +seed=6"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/orc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/orc_tile_lp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
