==========================================
orc_tile run 06: routed to GDS, with views
==========================================

The tile RTL as of ``7a4c68c`` was taken from synthesis through clock tree,
repair, global and detailed route, fill, extraction and the GDS merge, and
its abstract and timing views were written from the routed tile (flow as of
``d9c94e2``, ``make layout-tile``). The whole sign-off run passed every
layout, timing, DRC, LVS, drop and equivalence check. It failed on the
testbench alone (gatesim and mutants), and on its record, which this run
writes.

.. image:: orc_tile-06-route.png
   :width: 100%

1 Outline
=========

The top counts the tile's die in its starting utilization, and the 10 um
margins around a core at 52% left the top at 49.4%. The die is now sized
for 52.4% of the cells (scan flops at size) and banks, and the core keeps
the smallest margins that hold the cells and pins: one site (0.48 um)
across, since the cells' n-wells reach 0.24 um past their sides, and one
Metal1 track (0.42 um) along the rows, since the n-wells reach 0.39 um
above the top row, the outer rails 0.22 um past the rows and the signal
pins 0.36 um into the die. Both keep the core on the tracks' grid.

The width is bounded below by the leaf row: two leaf banks, three halos
(bank 0 stands at the core's west edge) and a 75.6 um strip of rows, which
gives 1,704.56 um. The old bound counted a fourth halo. Table 1 compares the
outline on the same netlist.

===========================  ==================  ==================
Figure                       Core at 52%         Die at 52.4%
===========================  ==================  ==================
Cell area with scan flops    353,432 um2         353,432 um2
Bank area                    459,645 um2         459,645 um2
Core (um)                    1,724.64 x 907.20   1,704.96 x 907.20
Die (um)                     1,744.80 x 929.88   1,705.92 x 908.04
Die utilization              50.1%               52.5%
Core utilization             52.0%               52.6%
Placed WNS (ns)              +0.790              +0.768
===========================  ==================  ==================

Placement keeps 1.2 ns over its target of -0.43 ns, and the floorplan and
scan check passes.

2 Power grid
============

The first global route overflowed by 19,065 tracks on thousands of gcell
edges, with Metal2 under half full. Almost all of it was on vertical edges
of capacity 0 to 2, in rows 26.46 um apart across the whole die: the core's
Metal5 straps. Each strap lay on a rail of its own net, and its connection
to the rail set a via stack along the strap's whole length, a wall that no
Metal2 or Metal4 wire could cross. The same netlist on the old outline
overflowed alike, and so did a route with no layer adjustment at all.

The core grid now feeds the rails from the TopMetal1 straps alone, at every
crossing, and has no Metal5 straps. The banks keep their Metal5 grid over
their Metal4 supply pins. Table 2 gives the global route before and after,
with 0.65 of Metal2, 0.5 of Metal3 and 0.15 above held back.

=======================  ===================  ===================
Figure                   Metal5 on the rails  TopMetal1 alone
=======================  ===================  ===================
Overflow (tracks)        19,065               0
Metal2 demand            47%                  37%
Tightest area            124%                 88%
Wire length (global)     2.51 m               1.81 m
=======================  ===================  ===================

Sign-off's static drop on this grid is within the tile's 1.5% on both
rails.

3 Clock tree
============

Leaf clusters hold 8 sinks, as the kit's fanout limit binds clock nets,
and skew is bounded at 0.1 ns. The distance between tree buffers was chosen
on the placed tile, as Table 3 shows. At 160 um the tree grew to 23 levels
and 1.9 ns of insertion, and without a distance the builder mixed cell
families that sign-off reads differently. 600 um gives 8 levels.

==========  =======  ======  ==================
Distance    Buffers  Levels  Insertion (ns)
==========  =======  ======  ==================
160 um      824      23      1.86 to 1.91
400 um      563      9       1.32 to 1.41
600 um      564      8       1.26 to 1.35
900 um      568      8       1.18 to 1.28
none        700      10      1.04 to 1.12
==========  =======  ======  ==================

The tree has 3,685 sinks: the flops, the four clock gates and the four
banks. With the late derate, the banks' clock pins arrive at 1.32 to
1.34 ns and the registers at 1.35 to 1.42 ns, so the banks hang on the
register tree as it stands, 12 to 29 ps ahead of its earliest register,
which gives their reads that much more time. The stage stops if a bank
falls outside the registers' spread by more than the skew bound. The
tree's own skew is 87 ps, and the timer spreads the registers over 218 ps
with the 5% derates.

4 Timing by stage
=================

Repair runs behind the tree with the slow and fast views of cells and banks
loaded, 0.1 ns of margin on setup and on hold, and the test controls free
so that the shift paths get hold repair. Global routes lengthened the wires
into leaf bank 0's data inputs, which then missed hold by 0.20 ns at the
slow corner, so the global route stage repairs once more on the routes.
Table 4 follows the worst slacks, from the flow's reports and from
sign-off.

=================================  ==========  ===========  ===========
Stage                              Setup (ns)  Hold, slow   Hold, fast
=================================  ==========  ===========  ===========
Placement, ideal clock             +0.768      -0.667
Clock tree, placement wires        +0.635      -0.642
Repair, placement wires            +0.626      +0.207       +0.100
Global route, before its repair    +0.667      -0.200       -0.074
Global route, after its repair     +0.663      +0.026       +0.017
Routed, extracted                  +0.654      +0.185       +0.076
Sign-off                           +0.651                   +0.076
=================================  ==========  ===========  ===========

Every end within 0.87 ns is a port: the inputs' wire from the pin group to
their registers, and the outputs, all against 6.96 ns outside. The worst is
``qry_point[11]`` at +0.654 ns. No path between registers comes within
0.87 ns. Hold repair added 387 cells of 5,420 um2, 1.4% of the cell area.

Extraction takes the kit's nominal rules with 12% more capacitance at the
slow corner and 12% less at the fast one, as sign-off does, and Metal2 to
Metal5 take the kit setting's scale on top. A trial with that scale at 1.10
moved setup to +0.647 ns and left hold as it was.

5 Route
=======

Each input got a diode in the row beside its pin (159). Detailed routing
ended with no violation after its first pass, and cured the 62 antenna
violations of the global routes itself. Table 5 gives the routed figures.

============================  ============
Figure                        Value
============================  ============
Cell area, no fill            393,943 um2
Clock tree cells              564
Hold cells                    387
Diodes                        160
Fill cells                    53,750
Wire length (sign-off)        1.35 m
Vias                          167,059
Router violations             0
============================  ============

The GDS holds the kit's cell layouts and the four banks' layouts, with the
pins on their pin datatype and labelled. The LEF abstract carries the
pins' gate and diffusion areas, so the top's antenna check sees the diodes.

6 Sign-off
==========

The whole run (``signoff run signoff/orc_tile.toml -j 4 --out
build/so_tile``) took 27 minutes:

.. code-block:: text

   PASS  placement, antenna, crossings, grid, equiv, routing, macros, parasitics,
         corners, electrical, slack, lvs, bench, clocks, exceptions, constrained,
         sdc, coverage, power, ir, rtl, drc (and lock, design, size, structure)
   FAIL  gatesim   0 of 22 items passed
           synth/test=workload,case=workload: fails from seed3: BENCH FAIL, after:
           FAIL  cycle 0  pt_ready high in core reset
   FAIL  mutants   all: 70 % (at least 85), 21 of 30 caught
   ERROR record    runs/signoff.csv has no row for orc_tile
   figures: setup_slack_ns=0.65082 hold_slack_ns=0.075708 power_mw=21.535

Both failures are the testbench's. From its third random start, the top's
reset synchronizer can start at 0, so the falling reset never reaches the
registers behind it, and the monitor judges pt_ready at the first clock
edge, before reset has acted. The routed netlist fails exactly as the
synthesized one does. The mutants that survive lie in the tile's store,
contexts and scanner. Both stand in signoff/pending.

The bench's power-on reset now waits for the synchronizers (``3a109de``),
and gatesim of the routed tile then passed 24 of 24 runs. The mutants stay
open.

A second whole run with ``--record`` gave the same checks and figures and
wrote the tile's rows of ``runs/signoff.csv``, so the record check has
figures to hold later runs to.

7 Continuous integration
========================

The layout side of ``make ci`` (the tile through placement, the floorplan
and scan check, equivalence of the placed netlist, and the early sign-off
of both levels) took 58 s on 8 threads from an empty build folder.

8 Not checked
=============

The tile was not timed inside the top here, and the kit update's banned
cells were not costed. The trial at 1.10 was on extraction alone.
