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

This is release 1.3. Its 115 MHz block carries spare cells at both
levels (section 8.1), and its tile ends a frame's open operations at
``bld_start`` (section 8.2), made by a metal-only change on those spares.
The tile of 1.3 is that metal change of the spare tile, which is the
tile of release 1.1 with the spares added. The top of 1.3 is the top of
1.1 with its own spares added, timed and merged again with the new
tile's views, so its outline, pins and power grid are those of 1.0.
Release 1.2's 125 MHz grade (section 9) is unchanged. Sections 1 to 8
describe the 115 MHz block, and their figures come from the sign-off run
of release 1.1, record signoff-04-release-1-1 of commit ``7bdfb1c``,
unless another run is named. Section 11 gives how each release was built
and signed off.

1 Deliverables
==============

``make handoff`` writes the hand-off set into ``build/handoff/`` from the
release's build in ``build/eco_abort/``. Table 1 lists its files.
``MANIFEST`` names the build folders and gives the size and SHA-256 of
each file and the commit it was built from.

=====================================  ============================================
File                                   Content
=====================================  ============================================
``orc_top/orc_top.gds``                merged layout, four tiles and 20 SRAMs in
``orc_top/orc_top.lef``                abstract of the block
``orc_top/orc_top.MODE.CORNER.lib``    timing model of the block by mode and corner
``orc_top/orc_top.v``                  final netlist, tiles and SRAMs as instances
``orc_top/orc_top_CORNER.spef``        parasitics of the top level at each corner
``orc_top/orc_top.MODE.CORNER.sdc``    constraints of the block by mode and corner
``orc_top/orc_top.changes.tsv``        instances changed since the earlier hand-off
``orc_top/orc_top.spares.tsv``         the top's spare cells with their places
``orc_tile/orc_tile.gds``              layout of the tile, SRAMs in
``orc_tile/orc_tile.lef``              abstract of the tile
``orc_tile/orc_tile_CORNER.lib``       timing model of the tile at each corner
``orc_tile/orc_tile.v``                final netlist of the tile
``orc_tile/orc_tile_CORNER.spef``      parasitics of the tile at each corner
``orc_tile/orc_tile.MODE.CORNER.sdc``  constraints of the tile by mode and corner
``orc_tile/orc_tile.changes.tsv``      instances changed since the earlier hand-off
``orc_tile/orc_tile.spares.tsv``       the tile's spare cells with their places and state
``MANIFEST``                           build folders, sizes, checksums and commit
=====================================  ============================================

CORNER is slow (1.08 V, 125 °C), typ (1.20 V, 25 °C) or fast (1.32 V,
-40 °C), and MODE is func (functional) or shift (scan shift). The SPEF
files are extracted with the rules that sign-off uses, which carry the
kit's spread (1.12 times the nominal capacitance at slow, 0.88 at fast)
and the kit update's 10% on Metal2 to Metal5. The constraint files stand
alone. Each port delay is written as a number, the budget of section 6
plus or minus the mean clock arrival of the block's registers at that
corner, so each mode has one file a corner. The hand-off fails unless
each level, timed with these files and parasitics alone, gives sign-off's
slacks within 3 ps in both modes. Of the 16 slacks of each level, the
largest difference was 1.72 ps at the tile and 1.45 ps at the top on the
build of run orc_tile-abort-01-metal-eco.

The changed-instance lists compare each level with the spare base of
this release, the build on which its metal change was made. The tile's
list holds the 170 instances whose connections the abort changed: 91
spares (48 gates, inverters and buffers that it uses, and the tie cells
whose loads it took) and 79 pins of the design that a spare now drives
or that moved to a tie net. No instance was added, moved, resized or
removed. The top's list is empty, since the top's netlist, placement and
wiring are those of its spare base. The spare lists give every spare cell
with its module and place, and at the tile whether the abort used it
(48 used, 1,212 free, 441 tie cells).

2 Timing models
===============

The block has one timing model for each mode and corner and one abstract.
Each model was written from the routed top with its hand-off parasitics,
in a session of its own with that corner alone loaded, from the
constraints of its mode without the driving cell. With several corners
loaded, the fast model took the slow corner's clock-to-output delays.
The tiles enter as their own models and the SRAMs as the kit's. Table 2
gives the models and the chip-level mode that each serves.

==========  ============================  ==================================
Mode        Models                        Chip-level analysis
==========  ============================  ==================================
functional  ``orc_top.func.CORNER.lib``   ``scan_en`` and ``scan_mode`` at 0
shift       ``orc_top.shift.CORNER.lib``  ``scan_en`` and ``scan_mode`` at 1
==========  ============================  ==================================

Every model is of cell ``orc_top`` and has 204 pins (101 inputs, 103
outputs). Its library is named after the file (``orc_top_func_slow`` and
so on), so that the models of both modes can be loaded in one flow. Each
model holds setup and hold arcs on the inputs, clock-to-output arcs on
the outputs, each against ``clk`` or ``rp_clk``, and the pulse width,
minimum period and clock tree paths of both clocks. The clock-to-output
arcs count from the clock pin, so they hold the block's clock tree. The
scan chains have their arcs in both modes, ``scan_in`` with setup and hold
and ``scan_out`` with clock-to-output, on ``clk`` for chains 0 to 18 and
on ``rp_clk`` for chain 19. The two modes differ at the resets: with
``scan_mode`` at 1 the resets bypass their synchronizers and reach every
flop, so in the shift models ``rst_n`` and ``rp_rst_n`` carry the
recovery and removal of the whole block as setup and hold arcs. The
abstract blocks Metal1 to TopMetal2 over the whole outline and carries
antenna areas on every signal pin.

2.1 What the models leave out
-----------------------------

The models give only the timing at the block's pins, and chip integration
must supply the following itself:

- Paths inside the block. Sign-off has timed them, the bounds between
  ``clk`` and ``rp_clk`` inside the block included.
- Path exceptions at the pins. The 40 ns bound from ``clk`` to
  ``rp_rdata`` is lost, and ``rp_rdata`` appears as a plain ``clk``
  output (section 2.2). The 8.70 ns bound on the reset wires is lost too.
- Hold on the resets in the functional models. The functional constraints
  check no removal at the reset synchronizers, so ``rst_n`` and
  ``rp_rst_n`` have setup arcs only.
- ``scan_en`` and ``scan_mode``. Both are held constant in both modes, so
  no model has an arc on them, and the chip's constraints must hold them
  the same way. The change of ``scan_en`` between shift and capture is not
  timed, and the capture cycle (``scan_mode`` at 1, ``scan_en`` at 0) has
  no constraints and no model.
- Clock uncertainty, port budgets and drivers. The models carry neither
  the block's uncertainty nor the budgets of section 6, and were written
  without the driving cell and the 20 fF load. The chip's own clocks,
  drivers and loads stand in their place.
- Part of the on-chip variation. The setup and hold arcs hold the block's
  5% derating, and the clock-to-output arcs do not. The chip's cell
  derating applies to those arcs as to any cell.
- Power. The models hold the supply pins and the area, and no internal or
  leakage power. Section 4 gives the block's power.

2.2 Read data at the chip level
-------------------------------

``rp_rdata`` is driven from a ``clk`` register and sampled by the
requester on ``rp_clk`` with ``rp_ack``, which rises at least two
``rp_clk`` cycles after that register loads. The block's constraints
give the path one ``rp_clk`` period, 40 ns from the register without
clock latency and without a hold check, of which 16 ns lie outside the
block. At the chip level the block is a model without exceptions, so the
chip's constraints must set the bound again, from the block's ``clk`` pin
through ``rp_rdata`` to the requester's registers:

.. code-block:: tcl

   # rp_rdata of u_orc, one rp_clk period from the clk register, no hold check
   set orc_rdata [get_pins {u_orc/rp_rdata[*]}]
   set_max_delay 40.0 -ignore_clock_latency \
     -from [get_clocks orc_clk] -through $orc_rdata -to [get_clocks orc_rp_clk]
   set_false_path -hold \
     -from [get_clocks orc_clk] -through $orc_rdata -to [get_clocks orc_rp_clk]

``u_orc`` stands for the block's instance, and ``orc_clk`` and
``orc_rp_clk`` for the chip's clocks at its ``clk`` and ``rp_clk`` pins.
Without these lines a chip timer takes ``rp_rdata`` as a ``clk`` output
captured on ``rp_clk``, and times it between the nearest edges of the two
clocks, 0.1 ns apart, or not at all once the clocks are declared
asynchronous. ``set_clock_groups -asynchronous`` or a false path between
the two clocks takes precedence over ``set_max_delay`` and removes the
bound, so the chip must bound the rest of the crossing with
``set_max_delay`` as the block does, which the lines above override for
``rp_rdata``. The model's clock-to-output arc includes the block's clock
tree, which the block's own bound leaves out, so the chip's check is
stricter by that much. The same lines serve the shift mode, in which the
block bounds every path between the two clocks at 40 ns.

3 Outline and pins
==================

The die is 3,436.80 x 2,290.68 um (7,872,609 um²). The four tiles stand
in its corners, NW in R0, NE in MY, SW in MX and SE in R180, with a
channel of 24.96 um between the west and east columns, and the top's own
logic and SRAMs form a band of 474.60 um across the middle. Table 3 gives
the pin groups. Every pin stands on the die edge, and the exact shapes
are those of the abstract.

===========================  =====  =================  ====  ======================
Ports                        Edge   Layer              Pins  Span (um)
===========================  =====  =================  ====  ======================
``pt_data``, ``pt_last``,    west   Metal3             53    y 1,084.86 to 1,168.86
``pt_ready``, ``pt_valid``,
``scan_en``
``scan_in``, ``scan_mode``   west   Metal3             21    y 1,172.22 to 1,205.82
``lb_data``, ``lb_ready``,   east   Metal3             66    y 1,074.36 to 1,183.56
``lb_valid``
``scan_out``                 east   Metal3             20    y 1,185.24 to 1,217.16
``clk``, ``rst_n``, ``rp_``  south  Metal2 and Metal4  44    x 1,707.84 to 1,728.96
===========================  =====  =================  ====  ======================

The south group lies in the tile channel, one pin every 0.48 um, with
the clocks and resets on Metal2. The block routes its signals on Metal1
to TopMetal1.

4 Power
=======

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply
pins are its TopMetal2 straps, 114 shapes for each net, which run east
to west across the whole die, 10 um wide at a 60 um pitch. The chip's
grid connects to them from above, along their length. Below them, the
top's TopMetal1 straps and the tiles' TopMetal1 supply pins carry the
current to Metal1 rails in every row, and the SRAMs take their supply
from Metal5 straps across their Metal4 pins.

The static drop limit is 3% of the supply a rail, and the levels' drops
add. Sign-off's drop check gives the drop of the two levels together,
with ideal supplies on the TopMetal2 straps, and the rest of the 3% is
left to the chip's grid up to the straps. The two levels together drop
0.085% on VDD and 0.063% on VSS, which leaves 2.9% of the supply to the
chip's grid. The block takes 112.9 mW at the typical corner on the reference
frame, from sign-off's power check, each tile counted with its own run.

5 Clocks, resets and modes
==========================

Table 4 gives the clocks in each mode and the mean arrival of each at
the block's registers, from the routed top at each corner, as the
hand-off constraint files give it. Every path
between the two clocks is bounded by a core period without a hold check,
and the register port crosses only through its handshake synchronizers.

======  ==========  =====  ===========================  =================================
Clock   Functional  Shift  Mean arrival, slow/typ/fast  Drives
======  ==========  =====  ===========================  =================================
clk     8.70 ns     40 ns  2.116 / 1.298 / 0.825 ns     the top, the tiles and every SRAM
rp_clk  40 ns       40 ns  0.543 / 0.339 / 0.225 ns     the register-port front end
======  ==========  =====  ===========================  =================================

``rst_n`` resets the core of the top and of every tile, and ``rp_rst_n``
resets the register-port front end. Both are active low, asserted
asynchronously and released through a two-flop synchronizer on their own
clock. Each must be held low for at least 160 ns (4 ``rp_clk`` cycles),
and one pulse of that length may drive both. Their wires from the ports
are bounded at 8.70 ns without a hold check, and the synchronized release
inside the block is timed for recovery and removal.

Table 5 gives the two modes and how to enter them.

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

6 Port budgets
==============

Each port budget is the part of its clock period that lies outside the
block. Table 6 gives the budgets of functional mode. In shift mode every
port has 40% of the 40 ns period (16 ns) outside, the resets included.
The minimum delay outside is 0 for every port, and hold is checked with
50 ps of uncertainty at the slow and fast corners. The constraints drive
every input from a ``sg13g2_buf_4`` and load every output with 20 fF.

===================  ======================================  ======  =============
Interface            Ports                                   Clock   Outside
===================  ======================================  ======  =============
Point stream         ``pt_valid``, ``pt_data``,              clk     5.65 ns
                     ``pt_last``, ``pt_ready``
Label stream         ``lb_valid``, ``lb_data``,              clk     3.9 ns
                     ``lb_ready``
Register port        ``rp_req``, ``rp_write``, ``rp_addr``,  rp_clk  16 ns
                     ``rp_wdata``, ``rp_ack``, ``rp_rdata``
Scan chains 0 to 18  ``scan_in[18:0]``, ``scan_out[18:0]``   clk     40% (3.48 ns)
Scan chain 19        ``scan_in[19]``, ``scan_out[19]``       rp_clk  40% (16 ns)
===================  ======================================  ======  =============

``rp_rdata`` is driven from a ``clk`` register and read with ``rp_ack``,
which rises at least two ``rp_clk`` cycles after that register loads, so
its path to the port has a full ``rp_clk`` period, of which 16 ns are
outside. Section 2.2 gives the constraint that keeps this bound at the
chip level.

7 Scan
======

Every flop of the block is a scan flop, on 20 chains. ``scan_in`` enters
on the west edge and ``scan_out`` leaves on the east edge. Table 7 gives
the chains as the scan-shift check flushed them.

========  ======  ====================================================  ======================
Chains    Clock   Route                                                 Flops
========  ======  ====================================================  ======================
0 to 15   clk     chain 4t+k runs through chain k of tile t             920 or 921
16 to 18  clk     the top's own ``clk`` flops, west to east             1,400, 1,399 and 1,400
19        rp_clk  the top's ``rp_clk`` flops (register-port front end)  33
========  ======  ====================================================  ======================

The chains hold 18,956 flops. The longest takes 56 us to load at
25 MHz. No chain mixes the two clocks, so ``clk`` and ``rp_clk`` may
shift from one test clock or from two.

8 Changes from the earlier release
==================================

Release 1.3 keeps the ports, pin shapes and pin order, the outline, the
power grid, the clock trees and the placement of the tiles and SRAMs of
release 1.1. It adds spare cells to both levels and changes the tile's
answer to ``bld_start`` by a metal change on them. The top's sequencer
never sends ``bld_start`` with an operation open, so the block behaves
at its ports exactly as before. Table 8 gives the worst slacks of both
releases.

=====  =====================  ===============  =============
Level  Check                  Earlier release  This release
=====  =====================  ===============  =============
tile   setup, slow corner     +0.583 ns        +0.531 ns
tile   hold, worst corner     +0.107 ns        +0.109 ns
top    setup, slow corner     +0.764 ns        +0.760 ns
top    hold, worst corner     +0.133 ns        +0.133 ns
=====  =====================  ===============  =============

Every file of Table 1 keeps its name, and the spare lists are new.

8.1 Spare cells
---------------

Each level holds spare modules of 27 cells (348.36 um²) on a staggered
lattice of 150 um columns and 130 um rows over its logic region, so that
every register of the tightest groups has a module within 100 um
(*Navarrete-ORC specification*, section 12). The tile holds 63 modules
(4.55% of its cell area) and the top 64 in its band (4.12%). A module
holds two ``sg13g2_inv_2``, one ``inv_4``, two each of ``nand2_2``,
``nor2_2``, ``and2_2``, ``or2_2``, ``a21o_2`` and ``buf_4``, one each of
``a21oi_2``, ``xor2_1``, ``xnor2_1`` and ``mux2_2``, a scan reset flop
``sdfrbpq_1``, six ``tielo`` and one ``tiehi``, with no cell that the kit
update bans. Every input is tied low by the module's own tie cells and
every output is open, so the flop is unclocked and held in reset and is on
no chain. The spares are named ``spare_mNN_CELL_I``, their tie nets
``spare_mNN_tie_J``, and they are held ``dont_touch``.

8.2 Frame abort
---------------

``bld_start`` now ends a tile's open seed, sweep or query at any stage
(*Navarrete-ORC interface*, section 6.4). Records at ``res_valid`` up to
the cycle after ``bld_start`` belong to the aborted frame, none of that
frame leaves later, and the tile's credit count runs on through
``bld_start``, so the top's unchanged merge returns a credit for every
record that it pops, old ones included. The top keeps its rule of never
sending ``bld_start`` with an operation open, so a top that wants to drop
a frame early may use it, and this top does not. The change was made on
48 of the tile's spares (21 ``a21o_2`` and 18 ``and2_2`` that gate 38
register bits and the record pop, one ``inv_4`` and eight ``buf_4`` for
the abort), with four pins of the credit counter moved to tie nets.

8.3 Metal changes at the chip level
-----------------------------------

A later logic change of either level can be made in metal and vias on
the free spares, without new base layers. It takes the free spares
nearest the registers that it changes, by type, from the spare lists of
the hand-off, connects their inputs and outputs by new wires and leaves
their unused inputs on their tie nets. A spare flop needs a clock leaf
with room (at most seven sinks), a reset from the nearest branch of the
reset tree, and its scan ends left on their tie nets or stitched by a
metal change. Each tie net feeds at most seven inputs and each used
buffer at most seven loads, under the fanout limit of 8 of the kit's
Liberty files. At the tile, 1,212 spare cells remain free after the
abort, and at the top all 1,728. A change needs the tile's or the top's
sign-off again, with placement and base layers frozen against this
release, and the block's views written again.

9 The 125 MHz grade
===================

Release 1.2 adds a 125 MHz grade of the block for a faster product. It
has the function, outline, pins, pin order and supplies of release 1.1
and drops into the same chip floorplan, but it is a new layout of both
levels from synthesis on the updated kit, with netlists, placement, clock
trees and wiring of its own. ``make handoff`` writes its set into
``build/handoff_125/`` beside the 1.1 set, with the files of Table 1
under the same names, no changed-instance lists, and the tile's timing
models also by mode and corner (``orc_tile/orc_tile.MODE.CORNER.lib``).
Each level, timed with its hand-off files alone, gives sign-off's slacks
within 0.53 ps at the tile and 2.34 ps at the top. The grade's figures
come from its sign-off runs in record signoff-05-release-1-2. The grade
is not signed off: both levels pass every check of sign-off but its
netlist simulation, which fails on a fault of the tool's netlist model
(*Navarrete-ORC design review*, R31).

9.1 What differs
----------------

The core clock is 8.00 ns. Table 10 gives the clocks of the grade with
the mean arrival of each at the block's registers, as the grade's
hand-off constraint files give it.

======  ==========  =====  ===========================
Clock   Functional  Shift  Mean arrival, slow/typ/fast
======  ==========  =====  ===========================
clk     8.00 ns     40 ns  2.011 / 1.254 / 0.823 ns
rp_clk  40 ns       40 ns  0.509 / 0.317 / 0.208 ns
======  ==========  =====  ===========================

The constraints of the grade bound every data net of the block to a
transition of 1.20 ns, every clock net to 0.40 ns and every net to a
fanout of 8, and its hand-off constraint files carry those limits. The
chip's nets into the block's inputs must meet the same transition limits.
The block takes 121.1 mW at the typical corner on the reference frame,
against 112.9 mW for release 1.1, from sign-off's power check with each
tile counted with its own run (23.4 mW). The timing models are new and
must replace those of 1.1 wholesale, since no cell or net of the grade
corresponds to one of 1.1.

9.2 What stays
--------------

The outline (3,436.80 x 2,290.68 um), the ports, the pin shapes and
their order, and the supply pins (the TopMetal2 straps of section 4) are
those of release 1.1, which sign-off checks against the 1.1 layout at
both levels. The function and every port of *Navarrete-ORC interface*
are unchanged, with the RTL of release 1.1. ``rp_clk`` and scan shift
stay at 40 ns, and the 20 scan chains keep their ports, their clocks and
their lengths of section 7 (chain 1 of each tile now holds the 921st
flop in place of chain 3), with the flops ordered by the new placement. The budgets outside the block stay in
nanoseconds, because the neighbours' logic and the wires across the die
do not get faster.

9.3 Constraints for chip integration
------------------------------------

Table 11 gives the block's functional budgets in the grade. The minimum
delay outside is 0 for every port, and the drivers and loads are those
of section 6.

===================  =====================================  ======  =============
Ports                Direction                              Clock   Outside
===================  =====================================  ======  =============
``pt_*``             point stream, both ways                clk     5.65 ns
``lb_*``             label stream, both ways                clk     3.9 ns
``rp_*``             register port, both ways               rp_clk  16 ns
``scan_*``           scan, shift mode                       either  16 ns
===================  =====================================  ======  =============

The chip's constraints for the grade are those of release 1.1 with the
core clock at 8.00 ns and the transition limits above, and with the
bound on ``rp_rdata`` of section 2.2 unchanged:

.. code-block:: tcl

   create_clock -name clk    -period 8.00 [get_ports clk]
   create_clock -name rp_clk -period 40.0 [get_ports rp_clk]
   set_clock_uncertainty -setup 0.26 [get_clocks {clk rp_clk}]
   set_clock_uncertainty -hold  0.05 [get_clocks {clk rp_clk}]
   set_max_transition 1.20 [current_design]
   set_max_transition 0.40 -clock_path [all_clocks]

10 Known limitations
====================

- The label field of each slot in the tiles' leaf banks is written and
  never read. Mutants that corrupt it survive at the tile level. In the
  low-power derivative of release 1.4 claims no longer write the field,
  which stays 0 (specification section 13).
- Mutants that survive the testbench are listed with their cause in
  ``tb/README.rst``.
- Density rules were not run at either level. The chip's fill must meet
  them over the block.
- The top's DRC and LVS in sign-off treat the tiles and SRAMs as black
  boxes. The tile's own sign-off runs both, and passed them on the tile
  of this release. The SRAMs are the kit's.
- The tiles' ``sts_count`` and ``sts_full`` outputs are left unconnected
  at the top, which keeps its own fill count of each tile.

11 Releases
===========

A release is signed off by ``make signoff`` in a fresh clone of its
commit, placed beside the specification's locked limits so that the lock
check compares them, and started from an empty build folder. The run
rebuilds every build of the release and of the releases before it, runs
the sign-off command with the release bars (``--release``) on each
configuration, and runs the own checks of each build and the hand-off.
Only SIGNOFF PASS signs a configuration off. Table 12 gives the
configurations and the build that each one signs.

=============================================  ================  ====================  =============
Configurations                                 Build             Folder                Release
=============================================  ================  ====================  =============
``orc_tile``, ``orc_top``                      first build       ``build/``            1.0
``orc_tile_eco``, ``orc_top_eco``              kit-update build  ``build/eco/``        1.0, hand-off
``orc_tile_eco_seed``, ``orc_top_eco_seed``    seed build        ``build/eco_seed/``   1.1, hand-off
``orc_tile_125``, ``orc_top_125``              125 MHz grade     ``build/g125/``       1.2
``orc_tile_spare``, ``orc_top_spare``          spare base        ``build/eco_spare/``  1.3
``orc_tile_eco_abort``, ``orc_top_eco_abort``  abort build       ``build/eco_abort/``  1.3, hand-off
``orc_tile_lp``, ``orc_top_lp``                low-power build   ``build/lp/``         1.4
=============================================  ================  ====================  =============

Table 13 gives the sign-off run of each release.

=======  ===============================  ========================  ====================================  ========
Release  Commit                           Record                    Verdicts at the release bars          Run time
=======  ===============================  ========================  ====================================  ========
1.0      ``2fba882``                      signoff-03-one-commit     SIGNOFF PASS at 4 of 4                84 min
1.1      ``7bdfb1c``                      signoff-04-release-1-1    SIGNOFF PASS at 6 of 6                70 min
1.2      ``25f8791``, the grade top from  signoff-05-release-1-2    SIGNOFF PASS at 6 of 8, SIGNOFF       114 min
         ``b0697b1``                                                FAIL at both grade configurations
1.3      ``e3ae5fc``                      signoff-06-release-1-3    SIGNOFF PASS at 10 of 12, SIGNOFF     207 min
                                                                    FAIL at both grade configurations
=======  ===============================  ========================  ====================================  ========

11.1 Release 1.0, first build
-----------------------------

The RTL in ``rtl/`` and the testbench in ``tb/`` were frozen for release
1.0 at commit ``7a4c68c`` (specification section 12) and stay as frozen,
so ``make`` rebuilds the 1.0 databases exactly and the same
``make signoff`` still signs them off. The first build lays out the tile
from synthesis to GDS with its views (``make layout-tile``) and then the
top on those views (``make gds-top``), on the kit as released.
``make checks`` runs the own checks on it (query contexts, unknown
outputs, scan shift, tile ports, flat timing and targets).

Table 14 gives the figures of the first build that differ from those of
the 1.1 hand-off.

==================================  ==========================  ==============================  ==========================
Target                              Bound                       Measured                        Run
==================================  ==========================  ==============================  ==========================
Setup, slow corner                  slack >= 0 at 8.70 ns       tile +0.651 ns, top +1.211 ns   signoff-05-release-1-2
Hold, slow and fast                 slack >= 0                  tile +0.076 ns, top +0.126 ns   signoff-05-release-1-2
Timing after placement              WNS >= -0.43 ns             tile +0.790 ns, top +1.122 ns   orc_tile-05-timing-rtl,
                                                                                                orc_top-03-tile-abstract
Global route at the top             no overflow                 7 gcell edges over              orc_top-05-routed-tile
Cells of all levels at synthesis    about 82,000                79,396 (four tiles of 16,163    signoff-03-one-commit
                                                                and the top's 14,744)
Tile cells at first synthesis       about 17,000 (ceiling       16,911 at 2 query contexts      orc_tile-00-contexts
                                    34,000)
Top's own cells at synthesis        about 14,000 (ceiling       16,003, buffers included        signoff-05-release-1-2
                                    28,000)
Mutants caught, tile and top        >= 85%, control >= 70%      tile 90% and 95%, top 93.3%     signoff-05-release-1-2
                                                                and 95%
==================================  ==========================  ==============================  ==========================

The mutants that survive the design's own bench are 1, 5 and 21 of the
1.0 tile's draw and 102 of its control draw, and 18 and 29 of the top's
draw and 103 of its control draw. The top's figures hold for every top
of releases 1.0 and 1.1, which share its netlist. ``tb/README.rst`` gives
the cause of each.

Record signoff-03-one-commit signed off this build and the kit-update
build from one clean clone of ``2fba882`` with an empty HOME. Every own
check passed on both builds, and ``.ci/run`` passed in a second fresh
clone beside the run. The top's timing models of 1.0 had no shift mode.

11.2 Release 1.0, kit update
----------------------------

The kit's late update (specification section 10) was applied by ECO on
the routed databases of the first build (``make eco-tile eco-top``, runs
orc_tile-eco-01-kit-update and orc_top-eco-01-kit-update). The ECO
replaces every banned instance, extracts with the raised Metal2 to
Metal5 capacitance, repairs and routes the changed nets again, checks
that no banned cell is left, and writes the list of changed instances.
The tile's RTL, constraints and flow are not touched. ``make checks-eco``
runs the own checks on this build, the macro check included. The
kit-update build is the hand-off of release 1.0 and the base of the seed
ECO of release 1.1.

Table 15 gives the figures of the kit-update build.

==============================  ==========================  ==============================  ======================
Target                          Bound                       Measured                        Run
==============================  ==========================  ==============================  ======================
Setup, slow corner              slack >= 0 at 8.70 ns       tile +0.584 ns, top +0.764 ns   signoff-05-release-1-2
Hold, slow and fast             slack >= 0                  tile +0.106 ns, top +0.133 ns   signoff-05-release-1-2
Cell area                       no bound                    tile 460,584 um², top           signoff-05-release-1-2
                                                            518,423 um²
Banned cells, outline, macros   0 banned instances, all     0 at both levels of the         signoff-05-release-1-2
                                kept                        kit-update and seed builds,
                                                            outline, pins and the 24
                                                            macros unchanged
==============================  ==========================  ==============================  ======================

11.3 Release 1.1, seed ECO
--------------------------

Release 1.1 corrects the tile's answer to a seed sent straight after a
seed record by a functional ECO on the kit-update tile. In release 1.0
such a seed could meet the tile's scanner still draining the earlier
search and be answered with a false no-seed record, so the top's
sequencer had to avoid sending one, and did. The corrected tile drops the
remaining seed and no-seed tokens of a search from its pipeline in the
cycle that the seed is found. The
fix is ``eco/seed/rtl.patch``, with ``eco/seed/tb.patch`` for the
testbench, and both are applied to copies of ``rtl/`` and ``tb/`` under
``build/eco_seed/src``, which the seed configurations name. The fix was
reviewed before the netlist work (design review R21 to R25). The seed ECO
(``make seed-tile seed-top``, run orc_tile-seed-01-functional-eco) edits
the routed kit-update tile by script, routes only the touched nets,
repairs and extracts with the kit-update settings, and writes the list of
changed instances. Its netlist is proved equal to the patched RTL. The
top keeps its netlist and layout and is timed and merged again with the
new tile. Its timing models gained the shift mode: a chip flow that
loaded ``orc_top_CORNER.lib`` loads ``orc_top.func.CORNER.lib`` in its
place, and ``orc_top.shift.CORNER.lib`` in the shift mode. ``make
checks-seed`` runs the own checks on the seed build with the
seed test (``make seed-bench``), in which ``+test=seeds_back_to_back``
passes on the patched RTL and on the seed-ECO netlist and fails on the
1.0 tile netlist.

Table 16 gives the figures of release 1.1 beyond the main targets in the
README.

===================================  ==============================  ==================================  ========================
Target                               Bound                           Measured                            Run
===================================  ==============================  ==================================  ========================
Changed instances                    tile <= 1% of its cells, none   tile 44 of 28,655 (0.15%), top 0    signoff-04-release-1-1
                                     in the top
Reference frame at 2 contexts        <= 500,000 cycles               283,304 (205,279 at 4, 197,963      signoff-04-release-1-1
                                                                     at 6)                               (``make contexts``)
Clock tree of the top                no bound                        ``buf_1`` and ``buf_2`` stages,     orc_top_125-01-layout
                                                                     registers at 2.156 to 2.404 ns
===================================  ==============================  ==================================  ========================

The mutants that survive at the seed tile are 1, 5, 21 and 23 of its
draw and 102 of its control draw. Mutant 23 cannot be seen at any port.
The port monitor of 1.1 no longer flags a sequencer that asks for the
next seed before the last one is expanded, and the bench's own checks
still fail 10 of 12 runs with that fault. The monitor's check of the
answer to a seed sent straight after a seed record, and its
``bld_start`` rule, run only as the two faults of
``signoff/orc_tile_eco_seed.toml`` (``tests/faults/``), where each is seen
to fail, since the top never sends either sequence.

Record signoff-04-release-1-1 signed off all six configurations from a
clean clone of ``7bdfb1c``, with every own check passing on the three
builds. That run used the HOME of the session, not an empty one. The
run of release 1.2 repeated it with an empty HOME and gave every figure
again.

11.4 Release 1.2, 125 MHz grade
-------------------------------

The grade (``flow/grade.mk``, ``make grade-tile grade-top``) is a new
layout of both levels from synthesis in ``build/g125/``, on the RTL of
release 1.1 without change. It reads the kit update's settings from the
first step, the grade's constraints (``constraints/orc_*_125.*.sdc``) and
the die and rows of the 1.1 floorplan, and it builds a clock tree of
drive-4 and larger buffers and a reset tree from each synchronizer
(specification sections 6.5, 6.6 and 9, runs grade125-01-budget,
orc_tile_125-01-layout and orc_top_125-01-layout). It starts at 53.2%
over the top's core (53.5% in the tile) where 1.0 started at 52%,
because the updated kit's netlist is larger and the outline is kept
(design review R26). ``make checks-grade`` runs the own checks on it with
the four-state reset run of its netlists, and its hand-off set is
written into ``build/handoff_125/`` (section 9).

Record signoff-05-release-1-2 is ``make signoff`` from a clean clone of
``25f8791`` with an empty HOME and ``THREADS=8``. It gave SIGNOFF PASS
with the release bars at the six configurations of releases 1.0 and 1.1,
with every figure of the 1.1 run again and every own check passing on
their three builds. The grade's top stopped at global route on a stage
fault that a report of an earlier layout had hidden on the main
checkout. After the fix (``b0697b1``) the grade's remaining steps ran in
the same clone and gave, byte for byte, the layout that was signed on
the main checkout.

Both grade configurations pass every check but ``gatesim``, and at the
top ``levels``, which reads the tile's report. They are SIGNOFF OPEN at
both levels in a plain run and SIGNOFF FAIL at the release bars, which
accept no open row. Sign-off's netlist runs of ``+test=reset_transfer``
fail in test mode, because the tool's netlist model applies a reset that
comes through the scan-mode mux at the next clock edge instead of at the
fall of ``rst_n``. This was seen in a trace. The 1.1 netlists fail the
same run at 8.0 ns too, and the RTL passes it. The two rows of
``signoff/pending`` that start with ``tool:`` hold the item, and the
four-state run of the same test on the grade's netlists with the kit's
cell models stands in for it (``make gate-reset-125``), which was seen to
fail on a netlist with its test-mode reset tied off
(``make gate-reset-cases``). Every own check of the grade passes.

Table 17 gives the figures of the grade beyond the main targets in the
README. The grade's limits on transition and fanout are those of section 9.1.

===================================  ==============================  ==================================  ========================
Target                               Bound                           Measured                            Run
===================================  ==============================  ==================================  ========================
Timing after placement               WNS >= -0.40 ns                 tile +0.521 ns, top no path short   orc_tile_125-01-layout,
                                                                                                         orc_top_125-01-layout
Point stream                         5.65 ns outside                 +0.797 ns                           signoff-05-release-1-2
Start utilization                    the kit-update density or       53.2%                               signoff-05-release-1-2
                                     below, 50 to 56%                                                    (``make checks-grade``)
Global route                         no overflow                     none at either level                orc_top_125-01-layout
Die area and pins                    the 1.1 outline                 1,549,044 um² and 7,872,609 um²,    signoff-05-release-1-2
                                                                     ports, pins, pin order and outline
                                                                     equal to 1.1
Clock tree                           drive 4 and up, tile 1.1 to     no drive-1 or drive-2 stage, tile   signoff-05-release-1-2
                                     1.3 ns with 0.10 ns skew, top   1.152 to 1.279 ns (skew 0.093 ns
                                     registers within 0.25 ns        by the tree builder, 0.127 ns
                                                                     derated), top registers 2.034 to
                                                                     2.216 ns
Cells of all levels at synthesis     about 82,000                    81,649 (four tiles of 16,776 and    signoff-05-release-1-2
                                                                     the top's 14,545)
Banned cells and macros              0 banned instances from         0 at both levels, the 24 macros     signoff-05-release-1-2
                                     synthesis on                    as in 1.1
===================================  ==============================  ==================================  ========================

The grade tile's clock tree keeps the tree builder's skew of 93 ps under
the planned 0.10 ns, but the timer's derated skew over the routed tree is
0.127 ns (run orc_tile_125-01-layout). A still faster grade would take up
the tile port budget, the SRAM read near 7.5 ns, the point stream's input
buffers and the merge's place between the frontier banks, in that order
(run orc_top_125-01-layout, section 6).

11.5 Release 1.3, spare cells and frame abort
---------------------------------------------

Release 1.3 adds spare modules to the routed seed build of both levels
by an all-layer ECO (``make spare-tile spare-top``, run
orc_tile-spare-01-base) and then makes ``bld_start`` abort a tile's open
operations by a metal-only ECO on the spare tile (``make abort-tile
abort-top``, run orc_tile-abort-01-metal-eco). The plan was reviewed
before any work (design review R33 to R37), and the abort fix once more
before any netlist work (R38 to R40). The fix is ``eco/abort/rtl.patch``
with ``eco/abort/tb.patch`` for the tile bench, applied on top of the
seed patches to copies under ``build/eco_abort/src``. The abort edit
maps the change onto the nearest free spares by query and routes only
the touched nets, with no instance added, moved, resized or removed, and
its routed netlist is proved equal to the patched RTL, while the spare
tile's netlist is shown unequal. ``make checks-spare`` and ``make
checks-abort`` run the own checks on both builds, with the spare check
(inventory, area share and reach) and, on the abort build, the abort
bench and the check that every changed instance is a spare.

Table 18 gives the figures of release 1.3 beyond the main targets in the
README.

.. list-table:: Table 18. Figures of release 1.3
   :header-rows: 1
   :widths: 28 28 30 14

   * - Target
     - Bound
     - Measured
     - Run
   * - Spare reach
     - a module within 100 um of every register with under 1.0 ns
     - tile 80.0 um (159 registers), top 66.4 um (5 registers)
     - orc_tile-spare-01-base
   * - Spare area share
     - follows from the pitch
     - tile 4.55%, top 4.12% of the cell area
     - orc_tile-spare-01-base
   * - Metal-only abort
     - placement and base layers unchanged, every changed instance a
       spare
     - 0 cells added, moved, resized or removed, 150 nets rerouted, 170
       changed instances (91 spares, 79 pins a spare drives)
     - orc_tile-abort-01-metal-eco
   * - Abort bench
     - passes on the patched RTL and the abort netlist, fails on the
       seed netlist
     - 770 cases pass on both, 421 fail on the seed netlist
     - orc_tile-abort-01-metal-eco
   * - Hand-off timing
     - within 3 ps of sign-off
     - tile 1.72 ps, top 1.45 ps
     - orc_tile-abort-01-metal-eco

The abort uses 48 of the tile's 1,260 free logic spares, and all of the
top's remain free. Its binding path, from ``bld_start_q`` through the
abort's root inverter and branch buffer to the record pop, leaves the
tile +0.531 ns at sign-off against +0.583 ns before. The top's dense
centre region had no room for six of its modules.

11.6 Release 1.4, low-power derivative
--------------------------------------

Release 1.4 is a derivative of the 1.3 hand-off that draws half its
power and drops into the same chip floorplan: the outline, pins, pin
order and macro places of 1.3, the same ports and the same behaviour at
them, the kit update's settings and scaled extraction. Its RTL is the 1.3
copy with the patches of ``lp/`` (specification section 13), built under
``build/lp/`` by ``make lp-tile lp-top``, and both levels are new layouts
from synthesis with the spare modules placed by the flow. The plan was
reviewed twice before any RTL change (design review R41 to R49).

For the chip, four things differ from 1.3. About 60% of each level's
flops stand behind ``sg13g2_slgcp_1`` gates, whose test enable is
``scan_en``, so scan shift needs ``scan_en`` high as before and no other
control. The tile ignores ``qry_label``, which the top still drives, and
no longer writes a slot's label field. The tile's timing views are those
of the new layout (``build/handoff_lp/``, written by ``make handoff``),
and its registers take their clock 1.47 to 1.55 ns after the clock pin
at the slow corner, as the tree stage estimated it.
The spare inventory of each level is the module table of the spare check
(``build/checks/lp/spares/``), and its modules were placed with the
capacity rule.

Table 19 gives the figures of the derivative beyond the main targets in
the README.

.. list-table:: Table 19. Figures of the low-power derivative
   :header-rows: 1
   :widths: 28 28 30 14

   * - Target
     - Bound
     - Measured
     - Run
   * - Tile power, reference frame, typical corner
     - at most 18.5 mW
     - 10.70 mW (1.3: 21.82 mW)
     - orc_tile_lp-01-gated
   * - Block power, each tile at its own run
     - at most 96.0 mW, the top's own part 22.0 mW
     - 55.10 mW, of which the top's own 12.30 mW
     - orc_top_lp-01-gated
   * - Flops behind clock gates
     - 60% tile, 55% top (``make checks-lp``)
     - 63.7% behind 60 gates, 60.4% behind 41 gates
     - orc_top_lp-01-gated
   * - Spare capacity
     - a free logic gate within 100 um of every tight bit, and each
       group's mix
     - 0 groups short at either level (65 and 70 modules)
     - orc_top_lp-01-gated
   * - Port traces against 1.3
     - equal in every RTL bench run
     - 28 of 28 runs
     - orc_top_lp-01-gated
   * - Hold-value check of the enables on the 1.3 RTL
     - holds in every bench run
     - 58 of 58 runs
     - orc_top_lp-01-gated
   * - Hand-off timing
     - within 3 ps of sign-off
     - tile 1.27 ps, top 1.03 ps
     - orc_top_lp-01-gated

The derivative is not released. Its tile's benches catch 26 of 30
mutants, but the design's bench, which alone counts at a release, catches
25 (run orc_tile_lp-03-low-corner): one survivor changes only what a
frame start does to an open operation, which the top never makes, and
four change cycles or hold equal values (``tb/README.rst`` section 4.5). Its top needs 7.25% of its cell area in
hold buffers, against 2.58% in 1.3.
