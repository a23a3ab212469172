=================================================
orc_top run 03: placement on the tile's abstract
=================================================

The tile flow's own views (abstract and slow and fast timing models of
``8ed4182``, tile of two query contexts, 1744.80 x 918.54 um) replaced the
stand-in of runs 01 and 02. The top netlist is that of the make flow, with
the tile's timing model, and its gates carry no module path, so the intake
and labeler zones were skipped (``make image-top check-top``, flow as of
``34c6275``).

1 Outline
=========

The new tile is 3.4% wider for its height than the planned 1727 x 940, and
its outline includes its own margins, so the die that it sets starts below
52%. Table 1 compares the die with the one that the cell and SRAM area of
every level would give at 52%.

==================  ===================  ===================
Size                From the tile        At 52% and 3:2
==================  ===================  ===================
Die (um)            3514.56 x 2343.60    3426 x 2284
Tile (um)           1744.80 x 918.54     1700.5 x 900
Band height (um)    506.52               484
Die utilization     49.4%                52.0%
Band utilization    48.4%                52.0%
==================  ===================  ===================

The right column keeps the 24.96 um channel and puts the band at 52% of its
own content (862,311 um2 of top cells and SRAMs). The floorplan check fails
on utilization alone (49.4% against 50 to 54%). Every other floorplan and
scan target passes, as the check prints:

.. code-block:: text

   ok   channel              24.96 um between the tile columns
   ok   keep_outs            0 cells within 20 um of a block
   ok   tile_pins            0 tile pins off the band edge
   ok   chains_cover         4232 of 4232 top flops in chains 16 to 19
   check: FAIL utilization

2 Timing
========

The placement met the period with room to spare, as Table 2 shows. Slacks
are at the slow corner with ideal clocks, 5% OCV and 0.26 ns of
uncertainty.

============================  ========  ===================================
Figure                        Value     Where
============================  ========  ===================================
WNS, placement estimates      +1.122    frontier bank 1 read data register
WNS, global-route parasitics  +1.101
TNS                           0.000
Hold, before repair           -0.602    box bank data inputs
Tile outputs to top           +2.08     scan_out[15] port
Top to tile inputs            +2.60     u_tile2/scan_in[2]
Slew, load and fanout         0 violations
Global route                  58 edges  over adjusted capacity by 75 tracks,
                                        all with free tracks
Placed rows                   55.0%
============================  ========  ===================================

Every tile port path keeps more than 2 ns, so the broadcast of qry_ and the
merge of res_ are not the limit at this stage. The tile's model has no
clock tree yet, and both sides of each tile port will shift once the trees
are built.

3 Not checked
=============

The early sign-off run on this placement stopped at its constraint checks,
because the configuration names a typical tile view
(``build/orc_tile/orc_tile_typ.lib``) that the tile flow does not write.
No clock tree, hold repair, routing or drop analysis was run.

.. image:: orc_top-03-tile-abstract.png
   :width: 100%
