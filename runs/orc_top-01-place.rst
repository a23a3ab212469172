==================================================
orc_top run 01: first floorplan and placement
==================================================

The top RTL as of ``af30d7d`` was synthesized with the tile as a black box
(synthesis script of ``0ce7f66``, functional constraints of ``713b5ae``) and
carried through floorplan, scan swap, power grid and placement by
``flow/top.mk``. The tile's views were not built yet. An abstract and a
timing model of each corner were written for this run from the tile flow's
placed database (tile outline 1832.16 x 1009.26 um), so the tile's clock
latency is missing from its arcs and every figure below is an estimate.

1 Floorplan
===========

The tile columns fix the width of the die, and the 3:2 outline fixes its
height. Table 1 derives each size.

==================  ===========================================  ==========
Size                Derivation                                   um
==================  ===========================================  ==========
Die width           2 x 1832.16 + channel, whole 0.48 um sites   3689.28
Tile channel        die width less two tiles, at most 25         24.96
Die height          3689.28 / 1.5, rounded to 3.78 um rows       2460.78
Band height         2460.78 - 2 x 1009.26                        442.26
Labeler rows        band less two box banks and four halos       120.94
==================  ===========================================  ==========

The utilization counts the standard cells of every level at the size of
their scan flops and all 20 SRAMs, as Table 2 lists them.

======================  ===========  ======================================
Content                 um2          Source
======================  ===========  ======================================
Top cells               374,977      top netlist, flops as scan flops
Top SRAMs               487,661      two frontier banks, two box banks
Tile cells              469,498 x 4  tile floorplan report, with scan
Tile SRAMs              459,645 x 4  two node banks, two leaf banks
Die, over 9,078,507     50.4%        the 52% die would be 3634 x 2423
Band, over 1,631,614    52.9%        top cells and SRAMs only
======================  ===========  ======================================

The die is 1.5% wider than the 52% die because the tile outline is its own
core at 52% plus the tile's margins. Table 3 gives the blocks. The box banks
face each other across the labeler rows, and the frontier banks stand
mirrored about the centre line with their pins down, 60 um from the box
banks.

==============================  ======  =======  =======
Instance                        Orient  x (um)   y (um)
==============================  ======  =======  =======
u_tile0 (NW)                    R0      0.00     1451.52
u_tile1 (NE)                    MY      1857.12  1451.52
u_tile2 (SW)                    MX      0.00     0.00
u_tile3 (SE)                    R180    1857.12  0.00
u_frontier.u_bank0.u_macro      MY      844.32   1118.88
u_frontier.u_bank1.u_macro      R0      2159.04  1118.88
u_labeler.u_box_high.u_macro    R0      2904.80  1311.66
u_labeler.u_box_low.u_macro     MX      2904.80  1031.94
==============================  ======  =======  =======

The pins are placed by name. The point stream and the scan inputs take
Metal3 at 1.68 um in the middle of the band's west edge, the label stream
and the scan outputs Metal3 at 1.26 um within the labeler rows on the east
edge, and the 45 register-port, clock and reset signals alternate Metal2
and Metal4 at 0.96 um each in the tile channel on the south edge.

The grid has 10 um TopMetal2 straps at 60 um across the die, tied to the
tiles' TopMetal1 pins, and 4 um TopMetal1 pairs at 75.6 um in the band over
the Metal1 rails. The TopMetal2 straps over the two tile rows first formed
islands of their own (PSM-9098), since TopMetal1 is the only vertical layer
and the tiles block it. One TopMetal1 pair now stands centred in the tile
channel over the full height, and both supplies pass check_power_grid.

2 Placement
===========

The intake is held to the first 250 um of the band and the labeler to the
band east of frontier bank 1. Three faults were found on the way.

- The netlist names only registers by module. A zone over u_labeler then
  held its registers but not its gates, and the box compare drove 0.12 pF
  out of the zone (``_21237_`` o21ai_1, 1.45 ns, slack -0.815 ns against
  0.000 with no zones). A zone is now made only for a module whose gates
  carry its path, which synthesis writes with ``set_keep_hierarchy -all
  -across`` and ``write_netlist -flat -paths``.
- Buffers that global placement adds belong to no zone and were legalized
  outside it: ``u_box_low`` A_DOUT[63] ran 1.2 mm west to ``rebuffer3452``
  and back (0.23 pF against 0.064). Such a buffer now joins the zone of the
  cells on its nets, and the load violations went from 4 to 0.
- The platform's copies of the kit's 1P SRAM Liberty give the output load
  limit as ``"6.4e-14"``, which reads as zero in a pF library, so every
  box-bank output failed. The flow reads the kit folder's views (0.064).

In one placement the placer's own buffering strung the reset net through
buf_1 stages (recovery slack -2.84 ns), and with that buffering turned off
the frontier's write paths missed by 2.24 ns. Timing repair now runs once
the placement is legal, after the design-rule repair, and a second
legalization follows. Table 4 gives the placed timing of the final flow on
one netlist written both ways.

=================================  ========  ========  =======  ======
Netlist and zones                  WNS (ns)  TNS (ns)  Hold     GR (ns)
=================================  ========  ========  =======  ======
Module paths, zones                +0.680    0.000     -0.666   +0.883
Module paths, no zones             +1.194    0.000     -0.657   -
Registers only, zones skipped      +1.163    0.000     -0.655   +1.164
=================================  ========  ========  =======  ======

WNS is at the slow corner with ideal clocks, 5% OCV and 0.26 ns of
uncertainty, from placement estimates, and GR from global-route
parasitics. The placement target is -0.43 ns. The zoned run ends on the
intake's choice of the fullest tile, a comparison chain inside the zone:

.. code-block:: text

   u_intake.fill_q[3][1] -> u_intake.gap_q[1]   arrival 7.41  required 8.09  slack 0.680
   u_frontier.u_bank1.u_macro -> u_frontier.read_data_q[27]                  slack 0.98

Zoning the intake and labeler costs 0.5 ns against free placement and still
meets with 0.68 ns. Global routing with Metal2 at 0.65, Metal3 at 0.5 and
0.15 above left 15 gcell edges over the adjusted capacity by 16 tracks, all
with free tracks, all but one at the west end of the labeler rows. The
placed rows are at 61.2%.

3 Not checked
=============

The tile's views are stand-ins without a clock tree. The top's chains 16
to 19 are not stitched, so 4,252 scan inputs are open. No clock tree, hold
repair, routing or drop analysis was run. The early sign-off run on the placed DEF passed lock, exceptions, constrained
and sdc, with the tile's paths not judged.

.. image:: orc_top-01-place.png
   :width: 100%
