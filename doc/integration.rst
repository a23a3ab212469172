==========================================
Navarrete-ORC integration notes
==========================================

Navarrete-ORC is the octree radius-search clusterer of the lidar
processor, delivered as one hard block, ``orc_top``, on IHP SG13G2. Its
core runs at 115 MHz on ``clk`` and its register port at 25 MHz on
``rp_clk``, and the two clocks are asynchronous to each other. The block
holds four instances of the hardened search tile ``orc_tile`` and 20
SRAMs. The ports, records and registers are specified in *Navarrete-ORC
interface*, and the design in *Navarrete-ORC specification*.

The delivered build is the kit-update ECO build of both levels. Every
figure below comes from run signoff-03-one-commit (``make signoff`` from
a clean clone of commit 2fba882), unless another run is named.

1 Deliverables
==============

``make handoff`` writes the hand-off set into ``build/handoff/`` from the
ECO build. Table 1 lists its files. ``MANIFEST`` gives the size and
SHA-256 of each file and the commit it was built from.

========================================  ======================================================
File                                      Content
========================================  ======================================================
``orc_top/orc_top.gds``                   merged layout, four tiles and 20 SRAMs in
``orc_top/orc_top.lef``                   abstract of the block
``orc_top/orc_top_CORNER.lib``            timing model of the block at each corner
``orc_top/orc_top.v``                     final netlist, tiles and SRAMs as instances
``orc_top/orc_top_CORNER.spef``           parasitics of the top level at each corner
``orc_top/orc_top.MODE.CORNER.sdc``       constraints of each mode (func, shift) at each corner
``orc_top/orc_top.changes.tsv``           instances the ECO changed, against the frozen top
``orc_tile/orc_tile.gds``                 layout of the tile, SRAMs in
``orc_tile/orc_tile.lef``                 abstract of the tile
``orc_tile/orc_tile_CORNER.lib``          timing model of the tile at each corner
``orc_tile/orc_tile.v``                   final netlist of the tile
``orc_tile/orc_tile_CORNER.spef``         parasitics of the tile at each corner
``orc_tile/orc_tile.MODE.CORNER.sdc``     constraints of the tile by mode and corner
``orc_tile/orc_tile.changes.tsv``         instances the ECO changed, against the frozen tile
``MANIFEST``                              sizes, checksums and commit
========================================  ======================================================

CORNER is slow (1.08 V, 125 °C), typ (1.20 V, 25 °C) or fast (1.32 V,
-40 °C), and MODE is func or shift. The SPEF files are extracted with the rules that
sign-off uses, which carry the kit's spread (1.12 times the nominal
capacitance at slow, 0.88 at fast) and the kit update's 10% on Metal2 to
Metal5. The constraint files stand alone. Each port delay is written as
a number, the budget of section 5 plus or minus the mean clock arrival
of the block's registers at that corner, so each mode has one file a
corner. Timed with these files and parasitics, the routed top gives
sign-off's slacks within 3 ps in both modes (at most 1.45 ps at the top and 1.61 ps at the tile, over 16 slacks each).

The top's timing models were written from the routed ECO top with its
parasitics, one corner a session, from the functional constraints
without the driving cell. Each holds the setup and hold arcs of every
input and the clock-to-output arcs of every output for ``clk`` and
``rp_clk``, with the clock tree's insertion delay. The models leave out
every path inside the block, the shift mode (``scan_en`` and
``scan_mode`` have no arc), hold on the resets, power, and the 40 ns
bound from ``clk`` to ``rp_rdata``, which the chip's constraints must
apply again (``rp_rdata`` appears as a plain ``clk`` output). The
abstract blocks Metal1 to TopMetal2 over the whole outline and carries
antenna areas on every signal pin.

2 Outline and pins
==================

The die is 3,436.80 x 2,290.68 um (7,872,609 um²). The four tiles stand
in its corners, NW in R0, NE in MY, SW in MX and SE in R180, with a
channel of 24.96 um between the west and east columns, and the top's own
logic and SRAMs form a band of 474.60 um across the middle. Table 2 gives
the pin groups. Every pin stands on the die edge, and the exact shapes
are those of the abstract.

=================================  ======  =================  =====  =======================
Ports                              Edge    Layer              Pins   Span (um)
=================================  ======  =================  =====  =======================
``pt_data``, ``pt_last``,          west    Metal3             53     y 1,084.86 to 1,168.86
``pt_ready``, ``pt_valid``,
``scan_en``
``scan_in``, ``scan_mode``         west    Metal3             21     y 1,172.22 to 1,205.82
``lb_data``, ``lb_ready``,         east    Metal3             66     y 1,074.36 to 1,183.56
``lb_valid``
``scan_out``                       east    Metal3             20     y 1,185.24 to 1,217.16
``clk``, ``rst_n``, ``rp_``        south   Metal2 and Metal4  44     x 1,707.84 to 1,728.96
=================================  ======  =================  =====  =======================

The south group lies in the tile channel, one pin every 0.48 um, with
the clocks and resets on Metal2. The block routes its signals on Metal1
to TopMetal1.

3 Power
=======

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply
pins are its TopMetal2 straps, 114 shapes for each net, which run east
to west across the whole die, 10 um wide at a 60 um pitch. The chip's
grid connects to them from above, along their length. Below them, the
top's TopMetal1 straps and the tiles' TopMetal1 supply pins carry the
current to Metal1 rails in every row, and the SRAMs take their supply
from Metal5 straps across their Metal4 pins.

The static drop limit is 3% of the supply a rail, and the levels' drops
add. With ideal supplies on the TopMetal2 straps, the two levels of the
ECO build drop 0.085% on VDD and 0.063% on VSS together, which leaves
2.9% of the supply to the chip's grid up to the straps. The
block's power at the slow corner on the reference frame is 112.9 mW (sign-off's power check, each tile counted with its own run).

4 Clocks, resets and modes
==========================

Table 3 gives the clocks in each mode and the mean arrival of each at
the block's registers, from the routed ECO top at each corner. Every
path between the two clocks is bounded by a core period without a hold
check, and the register port crosses only through its handshake
synchronizers.

=========  ==========  =======  =============================  ===================================
Clock      Functional  Shift    Mean arrival, slow/typ/fast    Drives
=========  ==========  =======  =============================  ===================================
clk        8.70 ns     40 ns    2.118 / 1.298 / 0.826 ns                      the top, the tiles and every SRAM
rp_clk     40 ns       40 ns    0.543 / 0.339 / 0.225 ns                       the register-port front end
=========  ==========  =======  =============================  ===================================

``rst_n`` resets the core of the top and of every tile, and ``rp_rst_n``
resets the register-port front end. Both are active low, asserted
asynchronously and released through a two-flop synchronizer on their own
clock. Each must be held low for at least 160 ns (4 ``rp_clk`` cycles),
and one pulse of that length may drive both. Their wires from the ports
are bounded at 8.70 ns without a hold check, and the synchronized release
inside the block is timed for recovery and removal.

Table 4 gives the two modes and how to enter them.

==========  ===========  =============  ==========================================
Mode        ``scan_en``  ``scan_mode``  Use
==========  ===========  =============  ==========================================
functional  0            0              every operation of the block
shift       1            1              scan load and unload, both clocks at 40 ns
==========  ===========  =============  ==========================================

Both controls must stay at 0 through functional operation. To enter
shift mode, ``scan_mode`` is raised first and held at 1 through the whole
test, since it bypasses the reset synchronizers so that both resets come
straight from their ports. ``scan_en`` then selects shift (1) or capture
(0), and at 1 it also opens every clock gate of the block.

5 Port budgets
==============

Each port budget is the part of its clock period that lies outside the
block. Table 5 gives the budgets of functional mode. In shift mode every
port has 40% of the 40 ns period (16 ns) outside, the resets included.
The minimum delay outside is 0 for every port, and hold is checked with
50 ps of uncertainty at the slow and fast corners. The constraints drive
every input from a ``sg13g2_buf_4`` and load every output with 20 fF.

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

``rp_rdata`` is driven from a ``clk`` register and read with ``rp_ack``,
which rises at least two ``rp_clk`` cycles after that register loads, so
its path to the port has a full ``rp_clk`` period, of which 16 ns are
outside.

6 Scan
======

Every flop of the block is a scan flop, on 20 chains. ``scan_in`` enters
on the west edge and ``scan_out`` leaves on the east edge. Table 6 gives
the chains of the ECO build's netlists, as the scan-shift check flushed
them.

=========  =========  ==================================================  ==============
Chains     Clock      Route                                               Flops
=========  =========  ==================================================  ==============
0 to 15    clk        chain 4t+k runs through chain k of tile t           920 or 921
16 to 18   clk        the top's own ``clk`` flops, west to east           1,400, 1,399 and 1,400
19         rp_clk     the top's ``rp_clk`` flops (register-port front     33
                      end)
=========  =========  ==================================================  ==============

The chains hold 18,956 flops. The longest takes 56 us to load at
25 MHz. No chain mixes the two clocks, so ``clk`` and ``rp_clk`` may
shift from one test clock or from two.

7 Known limitations
===================

- A tile answers a seed operation sent straight after a seed record with
  a false no-seed record. The top never sends one (interface section
  6.2), and the testbench asserts the rule at every tile port in every
  run. The tile is unchanged in this release.
- The label field of each slot in the tiles' leaf banks is written and
  never read. Mutants that corrupt it survive at the tile level.
- Mutants that survive the testbench are listed with their cause in
  ``tb/README.rst``.
- Density rules were not run at either level. The chip's fill must meet
  them over the block.
- The top's DRC and LVS in sign-off treat the tiles and SRAMs as black
  boxes. The tile passed both at its own level, and the SRAMs are the
  kit's.
- The tiles' ``sts_count`` and ``sts_full`` outputs are left unconnected
  at the top, which keeps its own fill count of each tile.
