====================================================
orc_top run 04: first route to GDS on placed views
====================================================

The placed top of run 03 was carried through clock trees, repair, global
and detailed route, fill and the GDS merge (``make gds-top
image-route-top``, flow as of ``89a69bf``), and the layout checks of
sign-off were run on the routed DEF. The tile is still the placed tile's
abstract and timing views (tile outline 1744.80 x 918.54 um, views of the
tile flow's placed database, with a typical view written the same way), so
its clock pin carries its whole unbuffered clock net and has no insertion
delay. Every figure here is an estimate that rests on those views, and the
tile is an empty cell in the GDS.

.. image:: orc_top-04-route.png
   :width: 100%

1 Clock trees
=============

Both trees were built with leaf clusters of 8 sinks and 160 um between
buffers. Table 1 gives the trees as sign-off reads them at the slow corner.

=========  =====  =======  ==============  ===========  ==========
Clock      Sinks  Buffers  Mean arrival    Skew         Port skew
=========  =====  =======  ==============  ===========  ==========
clk        4209   748      3.609 ns        0.202 ns     0.072 ns
rp_clk     33     7        0.479 ns        -            0.005 ns
=========  =====  =======  ==============  ===========  ==========

The tile's clock pin reads 8.98 pF at slow, because the placed tile's view
has no tree behind it. The leaf buffer of each tile drives 9 to 10 pF, the
pin sees 4.47 ns of slew and 3.4 ns of latency, and the tree delays the
top's own registers to meet it. Their latency is therefore 3.6 ns where
the top's registers alone would need about 1 ns, and the tree has 20
levels. The SRAM clock pins arrive 0.7 to 0.9 ns ahead of the registers,
which gives the read paths that much more time. The port registers stay
within 0.072 ns of the mean arrival.

2 Constant nets and port buffers
================================

The first sign-off pass on this flow found two faults of the flow that
the flow's own reports did not show, since the repairs and their reports
pass over nets held constant.

- Tie-high trees to the reset pins of flops without a reset, and the
  scan_en tree, were built of drive-1 buffers with 8 or 9 loads spread
  over the band (3.32 ns of slew at ``u_frontier.read_data_q[52]`` RESET_B
  behind ``rebuffer1708``, 3.24 ns at ``u_frontier.read_data_q[58]`` SCE).
  The repair stage now replaces each buffer or inverter behind a tie cell
  by a tie cell of its output level (928 of them), gives every tie load a
  tie of its own (3,750 high, 743 low), and frees scan_en and scan_mode
  from case analysis for the design-rule repair alone.
- 73 ports met logic with no buffer between (``lb_data[*]`` straight from
  their registers, ``rp_addr[*]`` and some ``pt_data`` bits into gates).
  Placement now buffers every switching port before its first repair.

Table 2 gives the sign-off figures before and after.

==================================  ==========  ==========
Figure                              Before      After
==================================  ==========  ==========
Pins over slew, slow corner         74          8
Ports without a buffer              73          0
Worst setup (ns)                    +0.079      +0.741
Worst hold, fast corner (ns)        -0.625      -0.592
==================================  ==========  ==========

The worst path of the first pass was not kept.

3 Timing by stage
=================

Table 3 follows the worst slacks through the stages, from the flow's own
reports (both corners loaded) and from sign-off (one corner at a time,
extracted).

===========================  ==========  ==========
Stage                        Setup (ns)  Hold (ns)
===========================  ==========  ==========
Clock tree, placement wires  +1.271      -0.022
Repair, placement wires      +0.919      +0.093
Global route                 +0.863      +0.009
Routed, extracted            +0.877      -0.065
Sign-off, slow               +0.741      +0.220
Sign-off, fast               +2.115      -0.592
===========================  ==========  ==========

The worst setup path runs from ``u_merge.count_q[2][0]`` to
``u_merge.out_entry_q[45]``. Hold repair kept 0.1 ns on every end, and the
SRAM data inputs end with 0.061 ns at the fast corner
(``u_labeler.u_box_high.u_macro/A_DIN[30]``). Every hold miss that
sign-off finds is at a tile input, because the wire to each tile's 9 pF
clock pin alone takes 1.07 ns at the fast corner, where the top's cells
are fast:

.. code-block:: text

   qry_label_q[4]/Q -> u_tile3/qry_label[4]   arrival 1.572  required 2.198  slack -0.625
   clkbuf_leaf_2_clk/X   10288 fF  1.966  1.003  1.246
   u_tile3/clk                     2.893  1.066  2.312

4 Route
=======

900 antenna diodes were placed beside the tile inputs and beside every
gate that a tile output drives. Global routing used Metal2 to TopMetal1
with 0.65 of Metal2, 0.5 of Metal3 and 0.15 above held back, and left 58
gcell edges over the adjusted capacity by 70 tracks, all with free tracks,
none in the tile channel. The tightest area, at 1555 x 1267 um, stands at
96% of what detailed routing can fill. Detailed routing ended with no
violation and no antenna violation, and 52,654 fill cells followed.

Table 4 gives the routed figures.

============================  ============
Figure                        Value
============================  ============
Cell area, no fill            440,231 um2
Placed cells                  24,940
Wire length                   2.04 m
Vias                          185,065
Router violations             0
============================  ============

5 Sign-off
==========

The layout checks ran with ``--only
slack,electrical,clocks,placement,macros,grid,routing,antenna``:

.. code-block:: text

   PASS  placement, grid, antenna, routing, macros, clocks
   FAIL  electrical  slew/func/slow_1p08V_125C: 8 pins over; worst u_tile2/clk 4.465 ns (at most 0.5952)
                     capacitance/func/slow_1p08V_125C: 4 pins over; worst clkbuf_leaf_0_clk/X 8985 fF (at most 4800)
   FAIL  slack       pulse_width/func/slow_1p08V_125C: -0.28733 ns, u_tile2/clk
                     hold/func/fast_1p32V_m40C: -0.59187 ns, res_credit_q[2]/Q to u_tile2/res_credit; 275 of 9324 endpoints miss

Every failing item is at a tile's clock pin or a tile input, and rests on
the placed tile's clock pin. They are the top's open items until the
routed tile's views replace the placed ones.

6 Not checked
=============

DRC, LVS, power, IR drop and the checks on RTL, bench and constraints were
not run. The tile has no layout in the GDS. The antenna check does not see
the gates behind the tile's inputs, whose abstract gives no gate area.
