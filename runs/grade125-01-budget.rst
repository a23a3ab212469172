=====================================================
grade125-01-budget: release 1.1 timed at 8.00 ns
=====================================================

Before any flow change for the 125 MHz grade, the routed layouts of
release 1.1 were timed against an 8.00 ns core clock, with the
constraints of 1.1 copied and only the period changed. The tile is the
seed-ECO tile (``build/eco_seed/orc_tile``) with its own constraints, and
the top is the kit-update top (``build/eco/orc_top``, which the seed top
keeps) with the seed tile's timing views. Flat timing reads both levels'
routed netlists and parasitics. Each corner ran in a session of its own
in OpenROAD's timer, by ``scripts/path_groups.sh`` (period 8.00, 1.1
folders and constraints) at commit ``ebfc27a`` plus that script. The
same script then timed the grade's layouts (``build/g125``, constraints
``orc_*_125``) at commit ``b432cd2``, which gives the last column.

Table 1 gives the worst setup slack of each path group at the slow
corner (1.08 V, 125 C, 5% OCV, 0.26 ns uncertainty), in ns.

.. list-table:: Table 1. Worst setup slack by path group at 8.00 ns
   :header-rows: 1
   :widths: 8 26 12 12 42

   * - Level
     - Group
     - 1.1 at 8.00
     - Grade
     - Worst path of 1.1
   * - tile
     - SRAM read
     - +0.563
     - +0.568
     - leaf bank ``A_DOUT[60]`` to ``u_arb.rd_lf_q[124]``
   * - tile
     - SRAM address and data setup
     - +3.179
     - +3.886
     - ``u_arb.lf_wkind_q[1][1]`` to the leaf bank's ``A_BM[0]``
   * - tile
     - descent step
     - +0.601
     - +1.289
     - ``u_descend.s3_ctx_q[0]`` to ``g_ctx[1].u_ctx.nrank_q[0]``
   * - tile
     - other registers (scanner)
     - +0.293
     - +0.913
     - ``u_scan.bq_rptr_q[1]`` to ``u_scan.sd_iptr_q[10]``
   * - tile
     - input ports (80% outside)
     - +0.437
     - +0.508
     - ``qry_label[5]`` to ``qry_label_q[5]``
   * - tile
     - output ports (80% outside)
     - +0.594
     - +0.643
     - ``res_point_q[13]`` to ``res_point[13]``
   * - tile
     - recovery
     - +1.555
     - +5.473
     - ``u_rst.sync_q`` to ``g_ctx[1].u_ctx.base_q[71]``
   * - top
     - SRAM read, frontier banks
     - +1.432
     - +1.341
     - ``u_bank1`` ``B_DOUT[25]`` to ``u_frontier.read_data_q[57]``
   * - top
     - SRAM read, box banks
     - +2.897
     - +2.898
     - ``u_box_high`` ``A_DOUT[16]`` to ``u_labeler.box_q[80]``
   * - top
     - SRAM address and data setup
     - +1.559
     - +3.840
     - ``u_frontier.buffer_valid_q[0]`` to ``u_bank1`` ``B_MEN``
   * - top
     - query broadcast to the tiles
     - +1.853
     - +4.045
     - ``qry_point_q[27]`` to ``u_tile3/qry_point[27]``
   * - top
     - result capture from the tiles
     - +4.804
     - +4.893
     - ``u_tile0/res_point[47]`` to ``res_point_q[0][47]``
   * - top
     - merge across the band
     - +0.627
     - +2.129
     - ``res_valid_q[2]`` to ``u_merge.entry_q[2][349]``
   * - top
     - merge inside ``u_merge``
     - **-0.071**
     - +0.940
     - ``u_merge.count_q[1][1]`` to ``u_merge.out_entry_q[37]``
   * - top
     - point stream in / out
     - +0.629 / +1.065
     - +0.797 / +1.221
     - ``pt_valid`` to ``u_intake.ready_q``
   * - top
     - label stream in / out
     - +0.969 / +2.206
     - +1.631 / +2.528
     - ``lb_ready`` to ``u_labeler.lb_data_q[4]``
   * - top
     - register port in / out
     - +20.740 / +21.720
     - +21.060 / +22.170
     - ``rp_req`` to ``u_regs.held_wdata_q[14]``
   * - top
     - recovery
     - +2.251
     - +4.408
     - ``u_core_reset_sync.sync_q`` to ``u_intake.start_q``
   * - flat
     - inside the tiles
     - +0.293
     - +0.913
     - as the tile's other registers
   * - flat
     - merge inside ``u_merge``
     - -0.071
     - +0.940
     - as at the top

At 8.00 ns release 1.1 misses by 71 ps on one group, the merge inside
``u_merge``, at the top and in flat timing alike. Every other group
meets. The tightest groups after it are the tile's scanner registers
(+0.293), the tile's input ports (+0.437), the tile's SRAM read (+0.563)
and the top's point stream (+0.629). The SRAM read of the tile keeps
about +0.56 ns, and the top's frontier banks keep +1.43 ns because their
macro clock leads the capture register by about 1.1 ns.

The merge path of 1.1 spends 1.771 ns in one ``sg13g2_nand4_1``
(``_15462_``), which drives 119.1 fF of wire, nearly all of it (116 fF)
wire, at a 2.120 ns slew. Its driver is a drive-1 gate at the end of a
chain of 20 cells, and its load is the far ``nor4`` that feeds
``out_entry_q[37]`` across the frontier bank. The library's own limit
(2.507 ns) let the slew stand, so repair never buffered the net. The cause is
therefore buffering, which a production transition limit makes the
repair do. The grade's constraints bound data transition at 1.20 ns,
and the grade's top repairs the limits once more after its routed setup
repair. The same path of the grade meets with +0.940 ns. Its worst stage
is now a ``sg13g2_buf_1`` (``rebuffer5694``) that drives 159 fF at a
0.997 ns slew in 0.816 ns, the wire between the merge logic above and
below the frontier banks, which the limit keeps inside the tables but
does not shorten. The merge's place between the banks is the next step
for a faster grade (run orc_top_125-01-layout).

The budgets of the specification (section 9) are derived from these
groups: the tile's SRAM read keeps about 0.5 ns at the planned clock-pin
transition, the tile ports keep 1.60 ns inside for the port buffer, hold
cells and setup, and the point stream keeps 2.09 ns inside.

Not checked here: hold by group (the script gives it, and sign-off holds
it), and the shift mode, which stays at 40 ns.
