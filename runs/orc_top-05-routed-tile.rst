========================================================
orc_top run 05: routed on the routed tile's views
========================================================

The tile's routed views (abstract, slow, typical and fast timing from its
extracted layout, and its GDS, tile flow of ``0798c5c``) replaced the
placed tile's of run 04. The tile is now 1705.92 x 908.04 um, so the top
was synthesized and laid out again from its floorplan (``make gds-top
image-route-top check-top``, flow as of ``d4da408``). Every layout check
that sign-off ran passed. The timing of the tile's own paths rests on its
views, so the top's figures at the tile ports are estimates until a flat
run.

.. image:: orc_top-05-routed-tile.png
   :width: 100%

1 Floorplan
===========

The smaller tile brings the top to 52% at the start, and the floorplan
check passes on every target. Table 1 compares the outline with run 04.

===================  ===================  ===================
Figure               Run 04               This run
===================  ===================  ===================
Tile (um)            1744.80 x 918.54     1705.92 x 908.04
Die (um)             3514.56 x 2343.60    3436.80 x 2290.68
Band height (um)     506.52               474.60
Die utilization      49.4%                52.3%
Band utilization     48.4%                52.8%
===================  ===================  ===================

2 Clock trees
=============

The tile's clock pin now loads 72 fF, and its view gives 1.19 to 1.69 ns
from the pin to its registers at the slow corner, by the pin's slew. The
tree takes that delay into account and reaches the tile pins at 0.77 to
0.80 ns with 55 ps of slew, so the tile's registers are clocked at about
2.0 ns, with the top's own. Table 2 gives the trees as sign-off reads them
at the slow corner.

=========  =====  =======  ======  ============  ========  ==========
Clock      Sinks  Buffers  Levels  Mean arrival  Skew      Port skew
=========  =====  =======  ======  ============  ========  ==========
clk        4209   731      12      2.044 ns      0.214 ns  0.092 ns
rp_clk     33     8        3       0.525 ns      -         0.001 ns
=========  =====  =======  ======  ============  ========  ==========

The insertion delay of clk fell from 3.61 ns to 2.04 ns against run 04.
The tree clocks the SRAMs 1.5 to 1.8 ns ahead of the registers (frontier
bank 0 at 0.37 ns), which moves time from the SRAM inputs to the read
paths. The inputs keep 2.68 ns (``u_frontier.u_bank1.u_macro/B_MEN``) and
the reads 2.09 ns (``B_DOUT[2]`` into ``u_frontier.read_data_q[34]``). The clock slew at the
registers is 53 ps at the typical corner.

3 Timing
========

Table 3 follows the worst slacks through the stages.

===========================  ==========  ==========
Stage                        Setup (ns)  Hold (ns)
===========================  ==========  ==========
Clock tree, placement wires  +1.126      +0.052
Repair, placement wires      +1.428      +0.100
Global route                 +0.457      -0.060
Routed, extracted            +1.367      +0.066
Sign-off, slow               +1.204      +0.231
Sign-off, typical            +1.914      +0.124
Sign-off, fast               +2.222      +0.056
===========================  ==========  ==========

The worst setup path runs from ``u_merge.count_q[3][1]`` to
``u_merge.out_entry_q[37]``, and the point stream's ``pt_valid`` into
``u_intake.ready_q`` follows at +1.376 ns. The worst hold ends are scan
inputs of flops, which hold repair padded to 0.1 ns on placement
estimates. Repair placed 58 hold buffers, against 107 in run 04, because
the tile inputs no longer miss hold.

4 Route
=======

Global routing left 7 gcell edges over the adjusted capacity by 7 tracks,
all with free tracks and none in the tile channel. Detailed routing ended
with no violation and no antenna violation. Table 4 gives the routed
figures.

============================  ============
Figure                        Value
============================  ============
Cell area, no fill            440,304 um2
Placed cells                  24,864
Tie cells                     4,493
Antenna diodes at the tiles   900
Fill cells                    43,010
Wire length                   2.09 m
Vias                          184,393
Router violations             0
============================  ============

5 Sign-off
==========

The layout checks ran with ``--only
slack,electrical,clocks,placement,macros,grid,routing,antenna``:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
         note: timed by the project's Liberty views as given, not flat: orc_tile
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=1.204 hold_slack_ns=0.055986

The power and drop checks ran with ``--only power,ir`` on the workload of
the bench at the typical corner. Table 5 gives the drop with the grid fed
along every TopMetal2 strap, as the supply pins are drawn, and with feed
points at the two ends of each strap only, where the straps meet the
chip's ring (a copy of the configuration with ``[power] sources``).

===================  ===============  ===============
Figure               Along straps     Strap ends
===================  ===============  ===============
Power of the top     25.45 mW         25.45 mW
Drop on VDD          0.031%           0.133% (1.59 mV)
Drop on VSS          0.034%           0.125% (1.50 mV)
===================  ===============  ===============

The tiles count with no power in both, since their own sign-off run was not
found, so the drop leaves out the larger share of the current. The worst
drop lies in the band near the die centre (``clkbuf_5_2__f_clk`` at 1283 x
1001 um).

6 Not checked
=============

DRC, LVS and the checks on RTL, bench, netlist and constraints of the
whole run were not run. The tile's paths are timed only by its views, and
no flat timing across the levels was run.
