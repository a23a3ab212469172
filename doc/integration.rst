==========================================
Navarrete-ORC integration notes
==========================================

Navarrete-ORC is the octree radius-search clusterer of the lidar
processor, delivered as one hard block, ``orc_top``, on IHP SG13G2. It
runs its core at 115 MHz on ``clk`` and its register port at 25 MHz on
``rp_clk``, with the two clocks asynchronous to each other. The block
holds four instances of the hardened search tile ``orc_tile``, which is
delivered with its own views and must be read with the top. The ports,
records and registers are specified in *Navarrete-ORC interface*, and the
design in *Navarrete-ORC specification*.

Every figure below that rests on a placed or routed database, or on an
abstract of the tile, is marked as an estimate and names the run that
gave it.

1 Deliverables
==============

Table 1 lists what is handed over and where each item stands. The
layouts, netlists and views are built from the repository by ``make``
into ``build/``, and the constraints are kept in the repository.

====================================  =======================================  =================================
Item                                  Files                                    State
====================================  =======================================  =================================
Top layout                            ``build/orc_top/final.gds``,             routed once on the placed tile's
                                      ``final.def``                            views, tile as an empty cell
                                                                               (run orc_top-04-route)
Top netlist and parasitics            ``build/orc_top/final.v``,               as the top layout
                                      ``final.spef``
Tile netlist                          ``build/orc_tile/7_place.v``             placed, chains stitched
Tile abstract                         ``build/orc_tile/orc_tile.lef``          of the placed tile, 1,744.80 x
                                                                               918.54 um (run orc_top-04-route)
Tile timing views                     ``build/orc_tile/orc_tile_slow.lib``,    of the placed tile, without a
                                      ``orc_tile_typ.lib``,                    clock tree
                                      ``orc_tile_fast.lib``
Constraints, functional mode          ``constraints/orc_top.func.sdc``,        in the repository
                                      ``constraints/orc_tile.func.sdc``
Constraints, shift mode               ``constraints/orc_top.shift.sdc``,       in the repository
                                      ``constraints/orc_tile.shift.sdc``
Kit settings                          ``constraints/orc_kit.tcl``              in the repository
====================================  =======================================  =================================

The hand-off set is the ECO build (``make eco-tile eco-top``, under
``build/eco/``), which passed the whole sign-off at both levels (runs
orc_tile-eco-01-kit-update and orc_top-eco-01-kit-update). Its lists of
changed instances are ``build/eco/orc_tile/changes.tsv`` and
``build/eco/orc_top/changes.tsv``, and the merged top GDS holds the routed
ECO tile.

``orc_kit.tcl`` holds the two settings that the kit update changes, the
list of cells never used and the capacitance scale of Metal2 to Metal5.
Each constraint file sources ``/opt/signoff/sdc.tcl`` of the sign-off
command for the mean clock arrival at the ports, so that file must be on
hand where the constraints are read. The tile abstract blocks every
layer up to TopMetal1 over the whole tile.

2 Outline and pins
==================

The die is a 3:2 landscape rectangle. The four tiles stand in its
corners, NW in R0, NE in MY, SW in MX and SE in R180, with a channel of
at most 25 um between the west and east columns. The own logic and SRAMs
of the top form a band across the middle, from the point stream on the
west edge to the label stream on the east edge. Table 2 gives the
current outline. These figures are estimates from run
orc_top-03-tile-abstract, which placed the top on an abstract of the
placed tile (1,744.80 x 918.54 um).

==================  =====================
Figure              Value (um)
==================  =====================
Die                 3,514.56 x 2,343.60
Tile                1,744.80 x 918.54
Channel             24.96
Band height         506.52
==================  =====================

The die width follows from the tile width, and the height from the 3:2
ratio in whole 3.78 um rows, so a tile of another height changes only
the band. Every tile and SRAM keeps a halo of 20 um.

Table 3 gives the pin groups. The pins stand on the die edge, and each
group is centred on its span.

===============================  ======  ====================  ==================================
Ports                            Edge    Layer                 Span and spacing
===============================  ======  ====================  ==================================
``pt_``, ``scan_en``,            west    Metal3                middle of the band, up to four
``scan_mode``, ``scan_in``                                     tracks (1.68 um) apart
``lb_``, ``scan_out``            east    Metal3                between the two box banks, up to
                                                               four tracks (1.68 um) apart
``clk``, ``rst_n``, ``rp_``      south   Metal2 and Metal4     within the tile channel, the two
                                         alternating           layers in turn, 45 pins
===============================  ======  ====================  ==================================

The block routes its signals on Metal1 to TopMetal1 and adds TopMetal2
for its supply.

3 Power
=======

The block has one supply pair, VDD and VSS, and its supply pins are on
the TopMetal2 straps of its grid alone. These straps run east to west
across the whole die, 10 um wide at a 60 um pitch, and join the
TopMetal1 supply pins of the tiles and the TopMetal1 straps of the band.
Inside the band, TopMetal1 strap pairs at a 75.6 um pitch feed the
Metal1 rails, and one pair stands centred in the tile channel over the
full height. The SRAMs of the band and of the tiles
take their supply from Metal5 straps across their Metal4 pins.

The static IR-drop limit of 3% a rail is shared between the levels,
because their drops add. The top may drop 1.5% of the supply and the
tile 1.5%. No drop analysis has been run yet at either level.

4 Clocks, resets and modes
==========================

Table 4 gives the clocks in each mode. The two clocks are asynchronous
to each other in functional mode, and every path between them is
bounded by a core period without a hold check. The register port crosses
only through its handshake synchronizers.

=========  ==============  ==============  ======================================
Clock      Functional      Shift           Drives
=========  ==============  ==============  ======================================
clk        8.70 ns         40 ns           the top, the tiles and every SRAM
rp_clk     40 ns           40 ns           the register-port front end
=========  ==============  ==============  ======================================

The clock trees of the routed top give the insertion delays of Table 5 at
the slow corner. They are estimates from run orc_top-04-route. Its tile
view has no clock tree behind the clock pin, so the ``clk`` tree delays
the top's registers to match a tile clock pin of about 9 pF, where the
top's registers alone would need about 1 ns.

=========  =====  ==============  ===========  ===================
Clock      Sinks  Mean arrival    Skew         Skew at port flops
=========  =====  ==============  ===========  ===================
clk        4,209  3.609 ns        0.202 ns     0.072 ns
rp_clk     33     0.479 ns        \-           0.005 ns
=========  =====  ==============  ===========  ===================

``rst_n`` resets the core of the top and of every tile, and ``rp_rst_n``
resets the register-port front end. Both are active low, asserted
asynchronously and released through a two-flop synchronizer on their
own clock. Each must be held low for at least 160 ns (4 ``rp_clk``
cycles), and one pulse of that length may drive both. Their wires are
bounded at 8.70 ns, and removal is not checked.

The block has two modes, which ``scan_en`` and ``scan_mode`` select.
Table 6 gives how the two controls must be held.

==========  ===========  =============  =========================================
Mode        ``scan_en``  ``scan_mode``  Use
==========  ===========  =============  =========================================
functional  0            0              every operation of the block
shift       1            1              scan load and unload at 25 MHz
==========  ===========  =============  =========================================

Both controls must stay at 0 through functional operation. ``scan_mode``
bypasses the reset synchronizers, so that in test both resets come
straight from their ports, and it is held at 1 through a whole test.
``scan_en`` also opens every clock gate of the block.

5 Port budgets
==============

Each port budget is the part of its clock period that lies outside the
block, before an input reaches the block or after an output leaves it.
Table 7 gives the budgets of functional mode. In shift mode every port
has 40% of the 40 ns period (16 ns) outside, the resets included.

====================  ======================================  ==========  ===================
Interface             Ports                                   Clock       Outside
====================  ======================================  ==========  ===================
Point stream          ``pt_valid``, ``pt_data``,              clk         5.65 ns
                      ``pt_last``, ``pt_ready``
Label stream          ``lb_valid``, ``lb_data``,              clk         3.9 ns
                      ``lb_ready``
Register port         ``rp_req``, ``rp_write``, ``rp_addr``,  rp_clk      16 ns
                      ``rp_wdata``, ``rp_ack``, ``rp_rdata``
Scan chains 0 to 18   ``scan_in[18:0]``, ``scan_out[18:0]``   clk         40% (3.48 ns)
Scan chain 19         ``scan_in[19]``, ``scan_out[19]``       rp_clk      40% (16 ns)
====================  ======================================  ==========  ===================

The scan ports, like every other port of the block, have 40% of their
clock outside. The minimum delay outside is 0 for every port, and hold
is checked with 50 ps of uncertainty at the slow and fast corners. The constraints drive every input from a
``sg13g2_buf_4`` and load every output with 20 fF. ``rp_rdata`` is
driven from a ``clk`` register and read with ``rp_ack``, which rises at
least two ``rp_clk`` cycles after that register loads, so the path from
it to the port has a full ``rp_clk`` period, of which 16 ns are outside.

6 Scan
======

Every flop of the block is a scan flop, and the block has 20 chains.
Table 8 lists them. ``scan_in`` enters on the west edge and ``scan_out`` leaves
on the east edge.

=========  =========  ==================================================  ==============
Chains     Clock      Route                                               Flops
=========  =========  ==================================================  ==============
0 to 15    clk        chain 4t+k runs through chain k of tile t           about 920
16 to 18   clk        the top's own ``clk`` flops, west to east           1,400, 1,399
                                                                          and 1,400
19         rp_clk     the top's ``rp_clk`` flops (register-port front      33
                      end)
=========  =========  ==================================================  ==============

The tile chains each hold a quarter of the tile's 3,681 flops (run
orc_tile-05-timing-rtl), and the top chains are those of run
orc_top-02-chains. These counts are estimates until the routed netlists
of both levels are built. The longest chain takes about 56 us to load at
25 MHz. No chain mixes the two clocks, so ``clk`` and ``rp_clk``
may shift from one test clock or from two.

7 Tile status ports
===================

Each tile has a point count (``sts_count``) and a full flag
(``sts_full``). The top keeps its own fill count of each tile and leaves
these ports unconnected, so they serve only as tile status for test and
debug of the tile alone.
