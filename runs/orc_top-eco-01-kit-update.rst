=================================================
orc_top ECO run 01: kit update on the routed top
=================================================

The late kit release was applied to the routed top of run 05
(``build/orc_top/final.odb``) by ``make eco-top``, with the same scripts
and settings as the tile (run ``orc_tile-eco-01``). The top was timed and
routed against the ECO tile's abstract and its timing views, written from
the ECO tile's extraction at the new scale, and its GDS holds the ECO
tile's GDS. The layout checks of sign-off pass with 0.748 ns of setup
slack and 0.133 ns of hold slack.

1 Banned instances
==================

The top's own logic held 5,052 banned instances. Table 1 gives them with
their replacements, chosen as in the tile.

======================  =====  ==============================================
Banned cell             Count  Replacement
======================  =====  ==============================================
``a22oi_1``             4,188  ``a21oi_2`` with ``and2_1`` (2,313 with A
                               direct, 1,875 with B)
``o21ai_1``             435    ``nand2_1`` with ``or2_1``
``a21oi_1``             237    ``a21oi_2``
``a221oi_1``            182    ``a21oi_2`` with ``a21o_1`` (34), or
                               ``nor3_1`` with two ``and2_1`` (148)
``dlygate4sd*_1``       10     ``buf_1``
======================  =====  ==============================================

2 Cost before routing
=====================

On placement estimates at the new scale the worst setup slack fell from
+1.357 ns to +0.679 ns, and hold from +0.098 ns to +0.052 ns at the fast
corner, since the top had few delay cells. Of 10,116 endpoints, 1,702 lost
more than 0.1 ns and 51 more than 0.5 ns, with 0.771 ns the largest loss.
The merge's output entry and the intake's gap counter came closest:

.. code-block:: text

   endpoint                             before    after     loss  cells
   u_merge.out_entry_q[50]$_DFFE_PP_/D   1.357    0.679    0.678      5
   u_merge.out_entry_q[4]$_DFFE_PP_/D    1.550    0.841    0.709      5
   u_intake.gap_q[0]$_DFF_PP0_/D         1.592    1.207    0.385     18

The gap counter's path passes 18 changed cells and still keeps 1.2 ns. The
replacement alone added 59,870 um2 of standard cells, 13.6% of the frozen
top's.

3 Repair and route
==================

The wires of 16,985 touched nets (12,032 of them routed) were destroyed and
the nets routed again globally. On those routes one untouched net read
from its old guide broke setup by 0.57 ns: ``_14880_`` (``nand4_1``)
driving 0.22 pF into ``u_merge.out_entry_q[13]``. Repair mended it along
with the rest, and its setup repair rebuilt six replaced output cells
(five ``a22oi_1`` and one ``o21ai_1``) into other gates.

After detailed routing, extraction at the new scale showed one slew limit
broken that the estimates had passed: ``_15659_`` (``nand4_1``) drives
about 360 um to ``remap8673``, unchanged since the frozen top, and its
slew rose to 2.64 ns against 2.51 ns. A first repair of limits after setup
repair did not reach it, because the estimate read its old guide. The
repair stage on the extracted layout added two buffers and resized one
cell there, and padded four hold ends under the 0.1 ns margin with 279
buffers. Table 2 follows the worst slacks.

=================================  ==========  ==========  ==========
Stage                              Setup (ns)  Hold, slow  Hold, fast
=================================  ==========  ==========  ==========
Frozen top, sign-off               +1.204      +0.231      +0.056
Replaced, global routes            -0.570      -0.015      -0.092
Repaired, global routes            +0.884      +0.263      +0.070
Routed, extracted at 1.10          +0.600      +0.285      +0.083
Repaired on extraction, final      +0.600      +0.401      +0.136
Sign-off                           +0.748      +0.403      +0.133
=================================  ==========  ==========  ==========

The worst setup path is the merge's, ``u_merge.count_q[0][2]`` to
``u_merge.out_entry_q[37]``, as in run 05. The flow's own report, with
both corners in one session, reads it 0.15 ns worse than sign-off. After
repair, 199 gcell edges of the global routes were over the adjusted
capacity (all with free tracks), and the tightest area, in the band at
2117, 1080 um, stood at 136% of what detailed routing fills. The detailed
route took 27 passes to clear 2,408 violations of its first pass, 30 s in
all, and cured the 44 antenna violations of the global routes.

4 Figures
=========

Table 3 compares the frozen and the ECO top as sign-off measures them.

============================  ============  ============
Figure                        Frozen        ECO
============================  ============  ============
Cell area, no fill            440,304 um2   517,367 um2
Placed cells                  24,864        32,034
Hold cells                    64            1,751
Hold cell area                0.1%          2.6%
Wire length                   2.09 m        2.19 m
Vias                          184,393       216,386
Router violations             0             0
Banned instances              5,052         0
============================  ============  ============

``build/eco/orc_top/changes.tsv`` lists 5,046 replaced instances, 7,213
added, 256 resized, 43 removed and 139 moved. Die, pins and the SRAMs and
tiles stand as in the frozen top.

5 Sign-off
==========

``signoff/orc_top_eco.toml`` names the ECO top's files and the ECO tile's
views and GDS, freezes the ports, pins, pin order and outline against
``build/orc_top/final.def``, and gives each corner the ECO's extraction
rules. The run ``signoff run signoff/orc_top_eco.toml --only
slack,electrical,clocks,placement,macros,grid,routing,antenna,frozen -j 4
--out build/so_top_eco`` took under three minutes:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
         note: timed by the project's Liberty views as given, not flat: orc_tile
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.74792 hold_slack_ns=0.13271 clock_skew_ns=0.244

The banned-cell check passes on the top's DEF and netlist, and on its GDS,
which shows the tile's cells as well. On the frozen top's GDS it fails
with 5,052 in the top and 5,466 in the tile.

A second partial run with ``--only
equiv,structure,corners,parasitics,sdc,constrained,exceptions`` passed
every check, equivalence with the synthesized netlist among them, and
crossings and the rtl check pass on the ECO netlist too (``--only
crossings,rtl``). Flat
timing of the top with the four ECO tile netlists, each level's wires
extracted at the new scale, passes at +0.600 ns setup (the merge path
above) and +0.122 ns hold, and the hold cells of both levels stay under
10% of their cell area (tile 3.99%, top 2.55%).

6 Whole sign-off
================

After the ECO tile's whole run had passed (run ``orc_tile-eco-01``), the
whole run of the top (``signoff run signoff/orc_top_eco.toml -j 4
--record``) took 25 minutes and signed the ECO top off, the levels check
included:

.. code-block:: text

   PASS  levels       1 of 1 items passed
         orc_tile build/signoff/orc_tile_eco/report.json says PASS
   SIGNOFF PASS orc_top_eco: 31 passed; not applicable: rebuilt, faults, record
   figures: all_levels_cells=79396 power_mw=112.88 setup_slack_ns=0.74792 hold_slack_ns=0.13271

An earlier ``--only power,ir`` run of the top had stopped on the missing
``build/signoff/orc_tile_eco/report.json``, since the tiles' power comes
from their whole run. With that run in place, the top drops 0.035% on VDD and
0.034% on VSS. The targets script on the ECO files (``make targets`` with the ECO DEFs
and reports) adds the levels to 0.086% on VDD and 0.063% on VSS, against
3% a rail, and passes every target. The run wrote the top's figures into
``runs/signoff.csv`` under ``orc_top_eco``.

7 Notes
=======

The whole run of the frozen top was not repeated here, and the ECO top
was built from the frozen top's database as it stood at 00:04, on the
ECO tile's views.
