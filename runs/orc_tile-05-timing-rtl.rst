=================================================
orc_tile run 05: the tile RTL reworked for timing
=================================================

The tile RTL as of ``7a4c68c`` registers the query box, splits the
contexts' pop into two registered steps and starts the scanner's distance
stage 1 on the low bits. It was taken through the same flow as run 04 (flow
as of ``489a335``, ``make check-floorplan-tile equiv-tile image-tile``).
Placed timing now has 0.79 ns to spare, every floorplan and scan check
passed, and the placed netlist was proved equal to the RTL.

.. image:: orc_tile-05-timing-rtl.png
   :width: 100%

1 Size
======

Table 1 gives the size against run 04.

===========================  ==================  ==================
Figure                       Run 04              This run
===========================  ==================  ==================
Cells (synthesis)            16,830              17,154
Flops                        3,457               3,681
Cell area with scan flops    338,923 um2         353,432 um2
Core                         1,724.6 x 892.1     1,724.6 x 907.2
Die                          1,744.8 x 914.8     1,744.8 x 929.9
Starting utilization         51.9%               52.0%
Placed utilization           53.4%               53.3%
===========================  ==================  ==================

2 Timing
========

Table 2 compares the placed timing in functional mode.

=============================  ==========  ==========
Figure                         Run 04      This run
=============================  ==========  ==========
WNS, setup (ns)                +0.409      +0.790
TNS, setup (ns)                0.000       0.000
Worst hold (ns), ideal clocks  -0.624      -0.620
Overflow at global placement   0.099       0.099
Buffers added by repair        446         493
=============================  ==========  ==========

The worst ends are now the output ports, each a register, its port buffer
and up to 100 um of wire into the tile's 1.74 ns. Table 3 lists the worst
paths between registers.

==========================  ==========================  ======  =====  =====  ========
Start                       End                         Slack   Logic  Wire   Distance
==========================  ==========================  ======  =====  =====  ========
leaf bank 0 clock           ``u_arb.rd_lf_q``           1.131   0.00   0.09   200 um
node bank 1 clock           ``u_arb.rd_nd_q``           1.164   0.00   0.09   210 um
``u_scan.bq_rptr_q``        ``u_scan.sd_iptr_q``        1.212   3.65   1.17   823 um
``u_arb.rd_lf_q``           ``u_arb.lf_addr_q``         1.281   3.59   1.42   635 um
``u_arb.rd_lf_q``           ``u_store.nxt_q``           1.399   4.12   1.41   335 um
==========================  ==========================  ======  =====  =====  ========

The SRAM reads come first, with the 1.1 ns that the plan leaves them. The
scanner's distance stage 1, worst in runs 02 and 04, is no longer among the
ten worst. The scanner's bucket queue pointer and the leaf word into the
store and the leaf address are logic first, at 1.2 to 1.4 ns of slack, and
their wire is long for their distance (1.4 to 2.0 mm for 0.3 to 0.8 mm),
since the leaf read data fans out to the scanner, the store and the
contexts.

3 Not checked
=============

No clock tree, hold repair, routing, fast corner, extraction or IR drop was
run. The equivalence proof holds scan_en and scan_mode at 0 and leaves out
pulses on clocks and clears (``control_rule: off``).
