==================================================
orc_tile ECO run 01: kit update on the routed tile
==================================================

The late kit release was applied to the routed tile of run 06
(``build/orc_tile/final.odb``, flow as of ``d9c94e2``) by ``make eco-tile``
with the scripts in ``eco/``. The settings file
``eco/orc_kit_update.tcl`` adds the seven banned cells to the list of
cells never used and sets the Metal2 to Metal5 capacitance scale to 1.10,
which the flow's estimates and extraction rules read. The tile's RTL,
constraints and flow were not touched. The layout checks of sign-off pass
on the ECO tile with 0.584 ns of setup slack and 0.106 ns of hold slack.

1 Banned instances
==================

The routed tile held 5,466 banned instances, counted by
``eco/check_banned.py`` on its DEF. Table 1 gives each cell and what took
its place. For the AND-OR-invert cells the input group with the least setup
slack, read before any change, stays one stage deep on the output cell,
which keeps the old name and place.

======================  =====  ==============================================
Banned cell             Count  Replacement
======================  =====  ==============================================
``a22oi_1``             3,095  ``a21oi_2`` with ``and2_1`` on the other pair
                               (1,560 with A direct, 1,535 with B)
``o21ai_1``             1,022  ``nand2_1`` with ``or2_1`` on A1 and A2
``a221oi_1``            457    ``a21oi_2`` with ``a21o_1`` (221), or
                               ``nor3_1`` with two ``and2_1`` where C1 was
                               the latest input (236)
``a21oi_1``             402    ``a21oi_2``
``dlygate4sd3_1``       262    ``buf_1``
``dlygate4sd2_1``       212    ``buf_1``
``dlygate4sd1_1``       16     ``buf_1``
======================  =====  ==============================================

The delay cells were hold cells (302), port buffers that hold repair had
grown into delay cells (152) and setup buffers (36). Their buffers give
up most of the delay, which hold repair then puts back with buffers.

2 Cost before routing
=====================

Before any routing the replacement was timed on placement estimates at the
new scale, against the same estimates of the frozen tile. Only the new and
resized cells were legalized (mean move 0.9 um, largest 24.2 um). Table 2
gives the result, from ``reports/replace.before.wns.rpt``,
``replace.placed.wns.rpt`` and ``replace.placed.cost.rpt``.

=================================  ==========  ==========  ==========
Placement estimates at 1.10        Setup (ns)  Hold, slow  Hold, fast
=================================  ==========  ==========  ==========
Frozen tile                        +0.605      +0.231      +0.107
Banned cells replaced              +0.548      -0.505      -0.216
=================================  ==========  ==========  ==========

Of 11,469 endpoints, 1,929 lost more than 0.1 ns, 785 more than 0.3 ns and
120 more than 0.5 ns, and the largest loss was 0.717 ns. The mean loss was
24 ps. The paths that came closest are all in the scanner, from
``u_scan.bq_rptr_q[0]`` through the bucket queue's count and pointer logic:

.. code-block:: text

   endpoint                             before    after     loss  cells
   u_scan.bq_used_q[3]$_DFF_PP0_/D       0.861    0.548    0.313      6
   u_scan.hoff_q[7]$_DFFE_PP0P_/D        0.791    0.557    0.234      9
   u_scan.sd_iptr_q[10]$_DFFE_PP0P_/D    1.148    0.567    0.581      8
   u_scan.hoff_q[5]$_DFFE_PP0P_/D        0.837    0.571    0.266      9

The last column counts the changed cells on the worst path to each end.
Sixteen scanner ends fell below the port paths, none below 0.5 ns, so
setup needed no rework of the logic. Hold was the real cost: the buffers
that replaced the delay cells left the SRAM data inputs 0.52 ns short at
the slow corner.

The standard-cell area grew from 393,943 to 444,629 um2 with the
replacement alone, 12.9%, as estimated from the cells' areas (a22oi_1
+12.7 um2 each, a221oi_1 +12.7, o21ai_1 +7.3, a21oi_1 +5.4, a delay cell
-7.3 to -9.1).

3 Repair and route
==================

The replacement ran inside an incremental global route: the wires of
18,503 touched nets (13,693 of them routed) were destroyed and the nets
routed again globally. Repair then ran on those routes with the banned
cells barred and the test controls free, as in the flow, and with 0.1 ns
of margin on setup and hold. The cell moves of setup repair were turned
off, so untouched cells stay where they stood. Detailed routing kept the
wires of untouched nets and ended with no violation, and it cured the 25
antenna violations of the global routes itself.

The routed tile was then extracted with the scaled rules and repaired
once more, since untouched long nets are estimated from their old guides.
That repair added 282 hold buffers for 40 ends under the margin, and the
router cleared the 90 violations of its first pass in the second. Table 3
follows the worst slacks.

=================================  ==========  ==========  ==========
Stage                              Setup (ns)  Hold, slow  Hold, fast
=================================  ==========  ==========  ==========
Frozen tile, sign-off              +0.651                  +0.076
Replaced, global routes            +0.671      -0.520      -0.219
Repaired, global routes            +0.618      +0.149      +0.055
Routed, extracted at 1.10          +0.593      +0.270      +0.083
Repaired on extraction, final      +0.586      +0.309      +0.107
Sign-off                           +0.584      +0.306      +0.106
=================================  ==========  ==========  ==========

The worst setup ends are again the tile inputs (``bld_point[35]`` at
+0.584 ns), now behind a port buffer and two or three hold buffers where a
delay cell stood. The register paths keep more than 0.6 ns. Every stage
ran in seconds on 4 threads, and ``make eco-tile`` took under two minutes.

4 Figures
=========

Table 4 compares the frozen and the ECO tile as sign-off measures them.
Hold cells are those named ``hold<N>``, the replaced delay cells among
them.

============================  ============  ============
Figure                        Frozen        ECO
============================  ============  ============
Cell area, no fill            393,943 um2   460,584 um2
Hold cells                    387           2,473
Hold cell area                1.4%          4.0%
Wire length                   1.349 m       1.419 m
Vias                          167,059       200,222
Router violations             0             0
Banned instances              5,466         0
============================  ============  ============

The list of changed instances is written to
``build/eco/orc_tile/changes.tsv`` by ``eco/eco_changes.py``, from the
frozen and the ECO DEF. It holds 5,466 replaced instances, 6,949 added,
28 resized and 25 moved, each added helper cell with the banned instance
it stands in for. Sign-off's own count of moved cells (1,821) also takes
in output cells that kept their name and were legalized beside their
helper.

5 Sign-off
==========

``signoff/orc_tile_eco.toml`` names the ECO tile's files, freezes its
ports, pins, pin order and outline against ``build/orc_tile/final.def``,
and gives each corner the ECO's extraction rules, which carry the kit's
spread and the 10%. The sign-off logs show each corner read its own rules
file. The run
``signoff run signoff/orc_tile_eco.toml --only
slack,electrical,clocks,placement,macros,grid,routing,antenna,frozen -j 4
--out build/so_tile_eco`` took under three minutes:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   figures: cells_added=6949 cells_removed=0 cells_resized=5494 nets_rerouted=22385
            setup_slack_ns=0.5843 hold_slack_ns=0.10565 clock_skew_ns=0.120

The banned-cell check passes on the ECO tile's DEF, netlist and GDS, and
fails on the frozen DEF with 5,466.

Two more partial runs followed. With ``--only
equiv,structure,corners,parasitics,sdc,constrained,exceptions`` every
check passed, equivalence with the synthesized netlist among them (6 of 6
items, scan held off), and the corners check took the ECO's rules as the
project's own. With ``--only power,ir`` the tile draws 21.80 mW on the
workload (21.54 mW frozen) and drops 0.051% on VDD and 0.029% on VSS,
against 1.5%.

DRC and LVS passed in a run of their own (``--only drc,lvs``, 28 minutes),
with the banks as the kit's black boxes and density not checked, and so
did crossings and the rtl check (``--only crossings,rtl``), where one of
11,979 compare points (u_scan.t6_in_q) rests on 20,000 random cycles.

Flat timing of the top with the four ECO tile netlists and each level's
extracted wires at the new scale (``make flat-timing`` with the ECO
files) passes at +0.600 ns setup and +0.122 ns hold. The worst path inside
a tile is the scanner's, ``u_tile2/u_scan.bq_rptr_q[1]`` to
``sd_iptr_q[10]``, at +0.976 ns. The hold-cell target passes at 3.99% of
the tile's cell area (``make targets`` with the ECO files).

6 Failures on the way
=====================

The first write of the views failed with STA-0103, because the stage took
the fast corner beside the slow one and the view writer wants one corner
a session. The views are now written from the flow's single-corner setup.

The first version of the banned-cell check counted cells in a GDS by name.
On the frozen top's GDS it found the top's 5,052 banned instances and none
of the tile's, because the GDS merge renamed the tile's copies of the
cells (``sg13g2_a22oi_1$1``). The check now strips that suffix and finds
both levels, 10,518 in all.

7 Whole sign-off
================

Once the machine was free, the whole run (``signoff run
signoff/orc_tile_eco.toml -j 4 --record``, into
``build/signoff/orc_tile_eco``, where the top's levels check finds it)
took 30 minutes and signed the ECO tile off:

.. code-block:: text

   SIGNOFF PASS orc_tile_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   figures: bench_frame_cycles=2.833e+05 cell_area_um2=4.6058e+05 power_mw=21.798
            setup_slack_ns=0.5843 hold_slack_ns=0.10565

The testbench passed on the ECO netlist (gatesim, 24 of 24), and the
mutants at 80% for all and 90% for control. The
run wrote the tile's figures into ``runs/signoff.csv`` under
``orc_tile_eco``.

8 Notes
=======

The ECO ran on the routed tile of 23:55, which the repair stage's key no
longer matches after the clock-tree stage was written again, so ``make``
would first rebuild the frozen tile and then the ECO.
