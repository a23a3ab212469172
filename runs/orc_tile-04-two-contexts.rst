=========================================================
orc_tile run 04: two query contexts, chains from the pins
=========================================================

The tile RTL as of ``3b330dc`` sets two query contexts, which brought the
tile down to the plan's size. It was synthesized, floorplanned and placed at
8.70 ns as in run 02 (flow as of ``5a96728``,
``make check-floorplan-tile image-tile``). It met the placement target
with 0.41 ns to spare and every floorplan and scan check passed.

.. image:: orc_tile-04-two-contexts.png
   :width: 100%

1 Size
======

Table 1 gives the size against the plan.

===========================  ==================  ==================
Figure                       Plan                This run
===========================  ==================  ==================
Cells (synthesis)            17,000              16,830
Flops                        about 4,000         3,457
Cell area with scan flops    about 384,000 um2   338,923 um2
Core                         about 1,727 x 940   1,724.6 x 892.1
Die                                              1,744.8 x 914.8
Starting utilization         52%                 51.9%
Placed utilization                               53.4%
===========================  ==================  ==================

At this size the aspect ratio alone gave a core 1,680 um wide. The leaf
banks then left a strip of 51 um beside bank 1, too narrow to keep its rows,
and with no row up to the top edge the database lost the core's outline,
which it keeps only as the rows' bounding box. The floorplan check caught it
(utilization read as 67.6%, leaf banks not on the north edge). The core is
now never narrower than the leaf row, its halos and a 75.6 um strip of rows,
so this tile is 1,724.6 um wide and a little lower than the plan's.

2 Chains
========

The column chains of run 01 left chain 0's ends in the westmost column, 1.8
mm from the pins, and at this size its scan_out missed:

.. code-block:: text

   u_arb.rd_nd_q[4] -> scan_out[0]   slack -0.099 ns
   wire 0.63 ns, buffers 0.62 ns, distance 1,819 um

The flops are now cut into four wedges of equal count by their bearing from
the middle of the scan pins, and each chain walks its wedge outwards and
back. Table 2 compares the two on the same netlist.

==============  ===========  ===========================
Figure          Columns      Wedges
==============  ===========  ===========================
WNS (ns)        -0.099       +0.409
TNS (ns)        -0.099       0.000
Worst endpoint  scan_out[0]  ``u_scan.t4_out_q``
==============  ===========  ===========================

3 Timing
========

Table 3 gives the placed timing in functional mode.

=============================  ==========
Figure                         Value
=============================  ==========
WNS, setup (ns)                +0.409
TNS, setup (ns)                0.000
Worst hold (ns), ideal clocks  -0.624
Overflow at global placement   0.099
Buffers added by repair        446
=============================  ==========

Table 4 lists the worst internal paths and the worst port of each kind.

==============================  ==============================  ======  =====  =====  ========
Start                           End                             Slack   Logic  Wire   Distance
==============================  ==============================  ======  =====  =====  ========
``u_arb.rd_lf_q``               ``u_scan.t4_out_q``             0.409   5.25   1.33   1,642 um
``sts_full_q``                  sts_full                        0.640   0.00   0.20   810 um
``u_arb.rd_lf_q``               ``u_store.ccnt_q``              0.670   4.24   1.52   423 um
leaf bank clock                 ``u_arb.rd_lf_q``               0.741   0.00   0.08   403 um
bld_point[7]                    ``bld_point_q[7]``              0.829   0.00   0.05   513 um
==============================  ==============================  ======  =====  =====  ========

The worst is still the scanner's distance stage 1, as in run 02: the word of
one of the two leaf banks, whose read registers stand along 1.6 mm of the
north edge, then three 16-bit differences, their magnitudes and the test
against r. Its 0.41 ns is under a third of the 1.3 ns (15% of the period)
that the plan keeps on arithmetic stages for the kit update. The next is
the store's child count from the leaf word, whose 0.42 mm takes 2.16 mm of
wire, as the leaf read data also fans out to the scanner and the contexts.

4 Not checked
=============

No clock tree, hold repair, routing, fast corner, extraction or IR drop was
run.
