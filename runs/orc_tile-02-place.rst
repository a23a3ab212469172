===========================================
orc_tile run 02: first placement at 8.70 ns
===========================================

The tile RTL as of ``df32c9f`` was synthesized, floorplanned from its own
cell area and placed at 8.70 ns, with scan flops, the four clock gates,
5% OCV and 0.26 ns of setup uncertainty, at the slow corner with ideal
clocks (flow as of ``63067dc``, ``make check-floorplan-tile image-tile``).
It met the placement target of -0.43 ns with 79 ps to spare, and every
floorplan and scan check passed.

.. image:: orc_tile-02-place.png
   :width: 100%

1 Size
======

The tile came out larger than planned, so its outline grew with it. Table 1
compares the two.

===========================  ==================  ==================
Figure                       Plan                This run
===========================  ==================  ==================
Cells (synthesis)            17,000              26,028
Flops                        about 4,000         4,936
Cell area with scan flops    about 384,000 um2   501,506 um2
SRAM area                    459,645 um2         459,645 um2
Core                         about 1,727 x 940   1,843.2 x 1,001.7
Die                                              1,863.4 x 1,024.4
Starting utilization         52%                 52.1%
Placed utilization                               53.7%
===========================  ==================  ==================

The core keeps the plan's aspect ratio (940/1,727). The cell count stays
under the specification's ceiling of 34,000. For the top, a tile row is now
1,024 um high and a tile 1,863 um wide, against the 940 um rows of the plan.

2 Timing
========

Placed timing in functional mode, with estimated wires, is given in Table 2.

=============================  ==========
Figure                         Value
=============================  ==========
WNS, setup (ns)                +0.079
TNS, setup (ns)                0.000
Worst hold (ns), ideal clocks  -0.650
Overflow at global placement   0.098
Buffers added by repair        597
=============================  ==========

Hold is not repaired before the clock tree. Its worst ends are the SRAMs'
data and mask inputs, as the plan expects.

Table 3 lists the worst path of each register group within 10% of the
period, with its time split as the timer reports it.

==============================  ==============================  ======  =====  =====  ========
Start                           End                             Slack   Logic  Wire   Distance
==============================  ==============================  ======  =====  =====  ========
scan_in[0]                      ``u_arb.rd_nd_q`` (SCD)         0.080   0.00   0.56   1,888 um
``u_arb.rd_nd_q``               scan_out[0]                     0.125   0.00   0.63   1,869 um
``u_arb.rd_lf_q``               ``u_scan.t4_out_q``             0.289   5.01   1.73   1,690 um
leaf bank clock                 ``u_arb.rd_lf_q``               0.702   0.00   0.13   495 um
``res_point_q``                 res_point                       0.726   0.00   0.10   415 um
``g_ctx[2].u_ctx.pend_q``       ``g_ctx[2].u_ctx.pop_entry_q``  0.754   5.42   1.55   213 um
``u_descend.s3_ctx_q``          ``g_ctx[3].u_ctx.entry_q``      0.804   5.46   1.13   419 um
==============================  ==============================  ======  =====  =====  ========

The two worst are chain 0's scan ports. They are wire alone: the chain's
column is the westmost, so its ends lie 1.9 mm from the pin group. Timing
repair after the clock tree buffers them.

The worst functional path is distance stage 1 of the scanner: the leaf word
chosen between the two banks' read registers, three 16-bit differences,
their magnitudes and the test against r, into ``t4_out_q``. It has 5.0 ns of
logic and 1.7 ns of wire, since the two leaf banks' read registers stand
along 1.6 mm of the north edge and the stage gathers 48 bits from both. Its
slack of 0.29 ns is far below the 15% of the period (1.3 ns) that the plan
keeps on arithmetic stages for the kit update. The next two are logic: the
contexts' pop of a pending child, and the descent's next entry into the
contexts (0.75 and 0.80 ns).

3 Checks
========

The floorplan and scan check passed on this placement. Run on a copy of it
with leaf bank 0 mirrored (``FS`` in the DEF), it failed the leaf bank
check and exited with 1:

.. code-block:: text

   FAIL leaf_banks  R0 along the north edge: u_arb.g_bank\[0\].u_leaf.u_macro MX, ...
   1 checks failed

4 Not checked
=============

No clock tree, hold repair, routing, fast corner, extraction or IR drop was
run. The constraints passed sign-off's early run (lock, sdc, constrained,
exceptions) on this placement, with port entries for the tile's own budget
(6.96 ns outside in functional mode, 40% in shift) that its sign-off
configuration still has to carry.
