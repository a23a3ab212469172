===================================================
orc_top_125-01-layout: the 125 MHz top
===================================================

The top of the grade was laid out afresh from synthesis by
``make grade-top`` on the grade tile's views (run orc_tile_125-01-layout),
with the RTL of release 1.1, the kit update's settings from the first
step and the grade's constraints (``constraints/orc_top_125.*.sdc``). The
die follows from the tile's outline as in 1.1, so it is the 1.1 die, and
the tiles, SRAMs and pins stand where they stood. The reset trees are
built before the clock trees (``flow/top/cts_125.tcl``). The figures are
those of the layout of commit ``bce9a71`` and its sign-off run with
``--record``.

1 Start
=======

Synthesis gave 14,545 cells for the top's own logic. At its first
floorplan the grade fills 53.2% of the die and 53.7% of the band, every
flop counted as a scan flop, against 52.3% and 52.8% for release 1.0.

==========================  ==========================  ======================
Stage                       Figure                      Bound
==========================  ==========================  ======================
First floorplan             53.2% of the die            no more own cell area
                                                        than 518,423 um²
Placement, flow             no setup path short, hold   WNS >= -0.40 ns
                            -0.634 ns before repair
Repair, flow                WNS +0.782 ns,              -
                            hold +0.100 ns
Global route                no gcell edge over          no overflow
                            capacity, WNS +0.867 ns
Final, flow extraction      WNS +0.783 ns,              -
                            hold +0.140 ns
==========================  ==========================  ======================

2 Runs of the top
=================

Table 2 gives what each layout of the top showed and what changed for
the next one.

.. list-table:: Table 2. Layouts of the grade top
   :header-rows: 1
   :widths: 22 40 38

   * - Layout
     - Seen
     - Change
   * - first (``82cf5e9``)
     - sign-off slack and electrical pass at +0.693 / +0.142 ns; the
       repairs had chained the reset tree again (``load_slew`` and
       ``fanout`` buffers, tree cells sized to ``buf_1``)
     - reset trees held as built (``1fd809f``)
   * - held trees (``1fd809f``)
     - the flow's final report shows two pins at a 1.58 ns slew:
       ``rebuffer5591`` (``sg13g2_buf_1``) drives 251 fF from above the
       frontier bank to ``_14494_`` below it, a net that the first routed
       repair had rerouted after its own setup repair
     - a second routed repair on the first one's database, which repairs
       the limits after setup and hold; the limits then meet
       (``1fd809f``)
   * - whole run (``b432cd2``)
     - 29 checks pass, ``gatesim`` fails (tool row, as in the tile),
       ``levels`` fails while the tile's report fails; global route left
       28 gcell edges over capacity at the gap between the frontier banks
       (x 1,534 to 1,642 um), where the tile pin groups and the merge meet
     - global-route reserve of 0.5 on Metal2 and 0.4 on Metal3 in place of
       0.65 and 0.5, chosen at global route from six trials (0.55 and 0.5:
       14 edges; placement density 0.55 in place of 0.6: 14; 0.55 and 0.4:
       3, and 3 again at density 0.55; 0.5 and 0.4: 0; 0.5 and 0.35: 0)
       (``bce9a71``)
   * - final (``bce9a71``)
     - see section 5
     - none

3 Clock trees against the plan
==============================

Table 3 compares the plan of specification section 6.6 with the routed
top at the slow corner (``scripts/path_groups.sh`` on the grade).

=======================  ==========================  ===============================
Item                     Plan                        Result
=======================  ==========================  ===============================
Cells                    drive 4 and up              17 ``buf_16``, 34 ``buf_8``,
                                                     623 ``buf_4``, the 3 gates;
                                                     no drive-1 or drive-2 stage
Depth                    -                           at most 11 cells, port to sink
Top registers            at the tiles' pin arrival   2.034 to 2.216 ns late
                         plus their own insertion    (1.841 to 2.005 early)
Tile clock pins          earlier by the tiles' own   0.946 to 0.988 ns, so the tile
                         insertion                   flops see 2.10 to 2.27 ns
Skew of top registers    within 0.25 ns              0.181 ns late to late
SRAM clocks              early, about 0.9 ns ahead   0.935 to 1.028 ns, 1.0 to 1.2 ns
                         of their capture            ahead of the top registers
``rp_clk``               own tree                    33 sinks at 0.572 to 0.576 ns
Share of the OCV         -                           worst register path 0.207 ns
                                                     gross, 0.186 ns credit; point
                                                     stream 0.198 ns, no credit
=======================  ==========================  ===============================

Release 1.1 reached the top's registers at 2.156 to 2.404 ns (skew
0.248 ns) through chains of two ``buf_1`` or ``buf_2`` stages, one of
them (``clkbuf_4_0_0_clk``, ``clkbuf_5_1_0_clk``) on the launch side of
its worst path. The grade's tree reaches them 0.12 to 0.19 ns earlier
with a skew 0.07 ns smaller.

4 Reset trees and the merge path
================================

The core reset drives 674 reset pins through a ``sg13g2_buf_16`` root,
13 ``sg13g2_buf_8`` and 85 ``sg13g2_buf_2``, at most 6 levels (5
buffers) from the synchronizer's flop, where release 1.1 had 145 buffers
and up to 18 levels. The register-port reset drives 6 pins through one
``sg13g2_buf_16``. Table 4 gives recovery and removal at each corner.

============  ==========  ==========  ==========  ==========  ==========  ==========
Reset         Recovery                            Removal
------------  ----------------------------------  ----------------------------------
\             slow        typical     fast        slow        typical     fast
============  ==========  ==========  ==========  ==========  ==========  ==========
core          +4.408 ns   +5.805 ns   +6.513 ns   +1.589 ns   +0.944 ns   +0.572 ns
register      +38.741 ns  +39.132 ns  +39.336 ns  +0.814 ns   +0.473 ns   +0.300 ns
port
============  ==========  ==========  ==========  ==========  ==========  ==========

Release 1.1 at 8.00 ns gave the core reset +2.251 ns of recovery at slow
(run grade125-01-budget).

The worst path of 1.1, ``u_merge.count_q`` to ``u_merge.out_entry_q[37]``,
lost 1.771 ns in a ``sg13g2_nand4_1`` on 119 fF at a 2.12 ns slew (run
grade125-01-budget). Under the grade's transition limit the repair
buffers that net, and the path meets with +0.940 ns. Its worst stage is
now a ``sg13g2_buf_1`` driving 159 fF at a 0.997 ns slew, on the wire
between merge logic placed above and below the frontier banks.

5 Sign-off
==========

The whole run with ``--record`` (``signoff run signoff/orc_top_125.toml
-j 8 --record``) gives the figures of Table 5.

=====================================  ======================  =====================
Figure                                 Grade                   Bound
=====================================  ======================  =====================
Setup, slow, 8.00 ns                   +0.810 ns               >= 0
Hold, slow and fast                    +0.139 ns               >= 0
Own cell area                          465,597 um²             <= 518,500 um²
Die area                               7,872,609 um²           <= 7,873,000 um²
Power, typical, reference frame        121.1 mW                -
Frozen: ports, pins, order, outline    equal to 1.1            equal
Banned instances                       0                       0
=====================================  ======================  =====================

Own checks (``make checks-grade``): flat timing of both levels at 8.00 ns
+0.568 ns setup and +0.073 ns hold, channels 24.96 um, hold buffers
0.70% of the top's cell area, static drop of both levels 0.074% on VDD
and 0.065% on VSS, and scan shift, four-state outputs, tile
ports and macros pass.

Still open: ``gatesim`` as in the tile (``signoff/pending``), and with it
the ``levels`` check, which reads the tile's report. Not run: density
rules; the top's DRC and LVS treat the tiles and SRAMs as black boxes.

6 Worst paths and a faster grade
================================

At 8.00 ns the grade's worst paths at slow are the tile's input ports
(+0.508 ns, ``cfg_radius_sq[10]``), the tile's SRAM read (+0.568 ns),
the top's point stream (+0.797 ns, ``pt_valid`` to ``u_intake.ready_q``,
through a ``sg13g2_buf_1`` input buffer on 28 fF) and the top's merge
(+0.940 ns). A still faster grade would take these up in that order: the
tile port budget, which at a fixed 20% share shrinks with the period;
the SRAM read, whose clock-to-data of 6.5 ns is a floor near 7.5 ns that
only a faster memory or a read registered over two cycles moves; the
point stream, whose 5.65 ns outside leaves 2.09 ns inside and needs its
input buffers sized up; and the merge's place in the gap between the
frontier banks, so that its wire no longer crosses them.
