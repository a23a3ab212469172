==========================================
Navarrete-ORC specification
==========================================

Navarrete-ORC groups each filtered lidar frame into objects for the
tracker. A frame of up to 4,096 points with signed 16-bit x, y and z is
stored in octrees, and the points are joined into clusters when they lie
within a radius of each other, breadth-first and with exact squared
distances. Every point leaves with a label, and every cluster of at least
MIN_POINTS points leaves with a bounding box. The design is closed on
IHP SG13G2 at 115 MHz (8.70 ns) at the slow corner and is then carried
through the late kit update by an ECO. The ports, records, registers and
resets seen from outside are specified in *Navarrete-ORC interface*, which
this document cites by section.

1 Design
========

The design has two levels. The top, ``orc_top``, holds the point intake,
the clustering sequencer with its frontier, the labeler with the box
table, the register port and four instances of one hardened search tile,
``orc_tile``. A tile keeps the points that the hash gives it and answers
radius queries with its query contexts. Table 1 gives the planned size.

=========  =========  =======================  ==================================
Level      Instances  Own cells (estimate)     SRAMs in each instance
=========  =========  =======================  ==================================
orc_tile   4          17,000                   2 node banks, 2 leaf banks
orc_top    1          14,000                   2 frontier banks, 2 box banks
Total                 82,000 placed,           20
                      31,000 unique
=========  =========  =======================  ==================================

The number of query contexts in a tile, ``QUERY_CONTEXTS``, sets most of
the size of the tile. It is planned at 4 and accepted from 2 to 6, and the
first synthesis fixes it at the value that brings the tile nearest
17,000 cells. The other sizes are in ``orc_pkg``.

Each unit is one module in one file. SRAMs, clock gates and synchronizers
stand behind the wrappers ``orc_sram_*``, ``orc_clock_gate``, ``orc_sync``
and ``orc_reset_sync``. Table 2 lists the units.

=====  ==================  ==============================================================
Level  Unit                Function
=====  ==================  ==============================================================
top    orc_intake          point skid buffer, Morton code, hash, fill counts, spill,
                           writes on ``bld_``
top    orc_sequencer       frame phases, seeds, sweeps, cluster close, end record
top    orc_frontier        frontier queue on the two frontier banks, drop flag
top    orc_query           query box, tile mask, broadcast on ``qry_``, query credits
top    orc_merge           one result FIFO a tile, round-robin merge of ``res_``
top    orc_labeler         label records, box of the open cluster, box table,
                           output skid buffer on ``lb_``
top    orc_regs            register port on ``rp_clk``, crossing, register file, status
tile   orc_tile_store      slot writes, build, node writes
tile   orc_tile_context    one query each (``QUERY_CONTEXTS`` instances), descent stack
tile   orc_tile_descend    descent pipeline shared by the contexts
tile   orc_tile_scan       bucket queue, distance unit, claim, result records
tile   orc_tile_arb        node and leaf bank ports, seeds and sweeps
=====  ==================  ==============================================================

2 Operation
===========

A frame passes through four phases (load, build, cluster and output),
which the phase field of STATUS shows. The next frame can start once the
end record of the previous one has been accepted.

2.1 Load
--------

The first point of a frame starts it. When that point is accepted, the
top copies RADIUS and MIN_POINTS into its frame registers and pulses
``bld_start`` to all four tiles, ahead of the first ``bld_valid``. The
frame registers drive ``cfg_radius`` and ``cfg_radius_sq`` (r²) to the tiles
for the whole frame.

The intake takes one point a cycle. For each of the first 4,096 points
of a frame it forms the Morton code (*Navarrete-ORC interface*, section
6.1), picks the home tile by the hash of section 8, and writes the code
to that tile with one ``bld_valid``. A home tile that already holds 1,024
points hands the point to the tile with the fewest points, and the spill
is recorded in the overflow flag and the spill map as that section
states. Because four tiles hold 4,096 points in all, a full frame
normally sets an overflow flag but loses no point. Points after the 4,096th are
accepted at the port, dropped and counted. The count saturates at 2,047
in the end record and at 8,191 in LAST_DROPPED.

2.2 Build
---------

After ``pt_last`` the sequencer sends a build operation to all four tiles
and waits until ``sts_build_done`` is high at each of them. Section 3
describes the build.

2.3 Cluster
-----------

A cluster starts from a seed. The sequencer asks the lowest-numbered tile
that is not yet exhausted for a seed, with the next label on
``qry_label``. A seed record opens a cluster with that label. The label
record of the seed is sent, and the seed is pushed onto the frontier. A
no-seed record marks that tile exhausted for the frame, and the next
tile is asked. Clustering ends when all four tiles are exhausted.

While a cluster is open, the sequencer pops the frontier and sends each
entry as a query. The query carries the Morton code and slot of its
centre and the label of the cluster, and ``qry_owner`` is set only at the
tile that holds the centre. It goes to the tile mask of section 8 of
*Navarrete-ORC interface*, and only when each tile of the mask has a free
query credit. A tile has ``QUERY_CONTEXTS`` credits and returns one with
each done record. Each point record of a query gives a label record with
the label of the cluster and the signed coordinates of the point,
updates the count and box of the cluster, and is pushed onto the
frontier with its owner tile (the tile that returned it) and slot. A
push onto a full frontier (512 entries) is dropped and sets the drop
flag. The dropped point stays claimed and unexpanded in its tile.

A cluster can close when the frontier is empty, no query is in flight,
and no result or record is in progress. If the drop flag is clear, the
cluster closes. If it is set, a sweep runs first, as follows.

- The drop flag is cleared when the sweep starts, and a sweep operation
  goes to all four tiles.
- Each tile returns its claimed and unexpanded points and ends with a
  done record.
- The returned points are pushed onto the frontier. They already have
  their label records and get no second one. A push that finds the
  frontier full is dropped and sets the drop flag again.
- The frontier is not popped, and the cluster is not closed, until the
  done records of all four tiles have arrived. Expansion then goes on as
  before, and the next empty frontier applies the same rule.

A closed cluster of at least max(MIN_POINTS, 1) points takes the next
entry of the box table (minimum and maximum on each axis, label and
count) while fewer than 256 boxes are stored. Otherwise the box is
counted as dropped. The sequencer then asks for the next seed.

2.4 Output
----------

After the last cluster the labeler reads box table entries 0 to boxes-1,
sends a box low and a box high record for each, and sends the end
record. ``pt_ready`` rises again once the end record has been accepted.
The record formats and their order are given in *Navarrete-ORC
interface*, section 3.

3 Octree
========

Each tile keeps its points in one octree over the full code range of
65,536 units on each axis. The store writes the points into slots 0 to
n-1 in arrival order. The build then partitions them in place, node by
node in breadth-first order, so that the points of every node form one
slot range and the children of a node form one block of entries. A node
word holds only the occupancy mask and the entry of the first child, and
no pointer for each child.

A node of level L over the slots lo to hi-1 is taken in entry order. It
becomes a leaf when it holds at most ``BUCKET`` (8) points or when L is
16. Otherwise a counting pass over its slots gives the eight child
counts. If its k non-empty children do not fit behind the last entry
written, it also becomes a leaf. Otherwise a permutation pass moves each
child's points into one range in child order, and the k children are
written as the next free entries. The permutation is fixed exactly in
*Navarrete-ORC interface*, section 7, so that the slot order after the
build is the same in the RTL and in the model. A child is first written
as a leaf word holding its slot range, and is rewritten as an internal
word when its own turn comes and it is split. The build cannot run out of
the 1,024 entries, and a crowded tile gets larger buckets instead.

Table 3 gives the three words. Slot i is in leaf bank i[0] at address
i[9:1], and entry i is in node bank i[0] at address i[9:1].

=============  ==========  =================================================
Word           Bank        Fields (bit range)
=============  ==========  =================================================
Slot           leaf, 64    expanded 61, claimed 60, label 59:48,
                           Morton code 47:0
Internal node  node, 32    leaf flag 31 (0), first child entry 17:8,
                           occupancy mask 7:0
Leaf node      node, 32    leaf flag 31 (1), point count 20:10,
                           first slot 9:0
=============  ==========  =================================================

The store writes a slot with label 0 and both flags clear. Claims and the
expanded flag are written later through the bit mask of the bank
(``A_BM``), so that a claim writes only the label and the claimed bit and
the expanded flag is written alone.

4 Search pipelines
==================

4.1 Descent
-----------

A context holds one query. It forms the clamped box of section 8 of
*Navarrete-ORC interface* from the centre and ``cfg_radius`` and
descends from entry 0 through every occupied child whose cell overlaps
the box. A child cell of level L+1 with origin o and size s = 2^(15-L)
overlaps the box when o <= hi and o + s - 1 >= lo on every axis.

The descent pipeline has one read port and one overlap-and-pick unit on
each of the two node banks. A context issues to the bank of its next
entry (bit 0 of the entry). When two contexts want one bank in the same
cycle, the bank serves them round-robin. Table 4 gives one level.

=====  ======================================================================
Cycle  Action
=====  ======================================================================
0      The entry address of the context is registered at its node bank.
1      The node word is registered at the macro edge.
2      For an internal node, the eight child cells are tested against the
       box, the lowest occupied and overlapping child not yet visited is
       picked, and its entry (first child plus the number of occupied
       children below it) becomes the next address. The other overlapping
       children stay on the stack. For a leaf, the bucket goes to the
       bucket queue and the next address comes from the stack.
3      The context waits for the issue slot of its bank and returns to
       cycle 0.
=====  ======================================================================

A context without a bank conflict therefore completes a level in at most
4 cycles. Each bank issues one read a cycle, and six contexts spread
over two banks stay within that bound. The stack keeps one entry a level
(the first child entry and the mask of children still to visit), at most
16 entries a context. When the stack is empty, the context puts an end marker into
the bucket queue behind its last bucket. The context is free again once
its done record has been sent.

4.2 Scan and claim
------------------

The scanner takes one slot a cycle from the bucket at the head of the
bucket queue. Consecutive slots alternate between the two leaf banks.
Table 5 follows one slot through the pipeline.

=====  ======================================================================
Cycle  Action
=====  ======================================================================
0      The slot address is registered at its leaf bank.
1      The slot word is registered at the macro edge.
2      The differences to the centre are formed on each axis with one extra
       bit. A point more than r away on any axis is out.
3      The three 9-bit magnitudes are squared.
4      The squares are summed and compared with r².
5      Claim stage. The claim is decided, the result record is queued and
       the claim write is registered at the bank.
6      The label and the claimed bit are written through the bit mask.
=====  ======================================================================

A point is claimed at the claim stage when it lies within the radius, its
slot word shows it unclaimed, and its slot is not among the claims
decided since its own read was issued. That comparison includes claims
already written to the bank, because the read data of a point cannot show
a claim written after the read. The claim history is a shift register of
the last six claimed slots. Six covers the five slots that can pass the
claim stage between the read of a point and its own claim stage, and the
claim whose write is still under way when the read is issued. A claim write has
priority at its bank, and a scanner read of that bank in the same cycle
waits one cycle. The history is cleared by ``bld_start``.

A claimed point leaves as a point record. The end marker of a context
leaves as its done record, after the last result of its query, and
returns the query credit at the top. A tile sends a result
record only while it holds a result credit (section 6.2 of
*Navarrete-ORC interface*). Without a credit the whole scan pipeline
stops, which keeps the claim history aligned with it.

4.3 Other tile operations
-------------------------

When a query with ``qry_owner`` set is accepted, the tile sets the
expanded flag of the slot in ``qry_slot``. Seeds and sweeps run only when
no query is in flight at the tile, and cannot meet a claim. The seed
pointer starts each frame at slot 0 and only rises. It skips claimed
slots, claims the first unclaimed slot with ``qry_label`` and returns it
as the seed. The query of the seed therefore cannot return it again. A
sweep reads the stored slots in slot order and returns each claimed and
unexpanded point, then one done record.

5 Memories
==========

Every SRAM port is clocked by ``clk``. The BIST ports are
tied inactive, and ``A_DLY`` and ``B_DLY`` are tied to 1. Table 6 lists
the 20 SRAMs.

=============  ===============================  ======  =========  =============  ============================================
Memory         Macro                            Level   Instances  Size (um)      Contents
=============  ===============================  ======  =========  =============  ============================================
Node bank      RM_IHPSG13_1P_512x32_c2_bm_bist  tile    4 x 2      416.6 x 191.3  node words, entry i in bank i[0]
Leaf bank      RM_IHPSG13_1P_512x64_c2_bm_bist  tile    4 x 2      784.5 x 191.3  slot words, slot i in bank i[0]
Frontier bank  RM_IHPSG13_2P_512x32_c2_bm_bist  top     2          685.5 x 219.8  side by side, one 512-entry queue of
                                                                                  Morton code, owner tile and slot
Box bank       RM_IHPSG13_1P_256x64_c2_bm_bist  top     2          784.5 x 118.8  side by side, 256 boxes of minimum,
                                                                                  maximum, label and count
Total                                                   20                        2.33 mm²
=============  ===============================  ======  =========  =============  ============================================

A push and a pop of the frontier in the same cycle use the two ports of
the frontier banks. Every SRAM output is registered at the macro edge
before any logic (section 9).

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. Table 7 gives their
periods in each mode.

=========  ==============  ==============  ==================================
Clock      func            shift           Drives
=========  ==============  ==============  ==================================
clk        8.70 ns         40 ns           the top, the tiles and every SRAM
rp_clk     40 ns           40 ns           the register-port front end
=========  ==============  ==============  ==================================

The modes are ``func``, with ``scan_en`` and ``scan_mode`` at 0, and
``shift``, with both at 1.

6.2 Register-port crossing
--------------------------

The register port crosses by its four-phase handshake, with a two-flop
synchronizer for the request into ``clk`` and one for the acknowledge
into ``rp_clk``. The front end loads the address, write data and write
flag into ``rp_clk`` registers when a request starts, and they stay
unchanged until the acknowledge has fallen. The core performs the access
from them in the cycle its synchronized request rises. It keeps the read
data in a ``clk`` register until the next read, and ``rp_rdata`` is
driven from that register. These held registers are cleared by neither
reset. The reset state of the core is brought into ``rp_clk`` by a reset
synchronizer, which falls with ``rst_n`` and rises two ``rp_clk`` edges
after it. The front end passes a request to the core only while that
state shows the core running.

6.3 Reset length
----------------

Both resets are asserted asynchronously and released through a two-flop
synchronizer on their own clock. ``scan_mode`` bypasses the
synchronizers. Each reset must be held low for at least 4 ``rp_clk``
cycles (160 ns). The core reset needs the longer time. Every ``clk`` flop,
including the request synchronizer and the acknowledge register, clears
when ``rst_n`` falls. Before ``rst_n`` rises, the handshake must also be
clean on the ``rp_clk`` side. The front end must have dropped its
request, so that the request synchronizer of the core leaves reset with
the request low. The acknowledge synchronizer, which ``rst_n`` does not
clear, must have flushed the acknowledge from before the reset, so that
it cannot answer a later request. Table 8 adds up the time, counted in
``rp_clk`` cycles from the fall of ``rst_n``.

=================================================================  ======  ======
Step                                                               Cycles  Time
=================================================================  ======  ======
Next ``rp_clk`` edge after the asynchronous assertion              1       40 ns
A first sample lost to metastability                               1       40 ns
Second flop of the acknowledge synchronizer                        1       40 ns
Spare                                                              1       40 ns
Core reset, minimum                                                4       160 ns
=================================================================  ======  ======

The request is dropped after the first two steps, and the acknowledge
synchronizer is clean after the third. The front end accepts the next
request two ``rp_clk`` edges after ``rst_n`` rises, when the reset state
of the core shows it running. The top and each tile release their own
synchronizers within one ``clk`` cycle of each other, which the
registered tile ports absorb.

The register-port reset needs less. When ``rp_rst_n`` falls, the front
end clears its request, its acknowledge synchronizer and ``rp_ack``. The
core must then see the request fall and lower its acknowledge before the
front end leaves reset and samples it again. That takes one ``clk``
cycle to the next edge, two through the request synchronizer and one for
the acknowledge register, 4 ``clk`` cycles (34.8 ns). The common minimum
of 160 ns covers it with margin, and one pulse of that length can drive
both resets.

6.4 Reset of one domain
-----------------------

The port behaviour of each reset is given in section 5 of
*Navarrete-ORC interface*, and what stays inside follows here.

A core reset alone clears every ``clk`` flop of the top and the tiles.
The fill counts, the build done flags, the seed pointers, the claim
histories, the frontier and box table pointers, the result credits and
the registers of the core return to their reset values. The tiles are
then empty, and the frame in progress is lost with its records. SRAM
contents are kept but are never read before they are written again. The
front end keeps running. A request that is pending waits without
acknowledge until the core runs again, and the core then performs it. An
access whose ``rp_ack`` was already seen high completes with the values
from before the reset, because the access was performed before the
reset and the read data register is not cleared. For any other access
the order is free, as section 5 of *Navarrete-ORC interface* states.

A register-port reset alone clears the front end. ``rp_ack`` stays low
and ``rp_req`` is ignored until the reset has been released and the
acknowledge of the core has fallen. The core keeps running with its
registers. A write that the core has already performed stays done, and
the data of a read is discarded.

7 Scan
======

Every flop is a scan flop. The chains are stitched by location at about
1,000 flops each. No chain mixes ``clk`` and ``rp_clk`` flops, and no
chain ends on the first flop of a synchronizer. Table 9 gives the 20
chains of the top.

=========  =========  ==================================================
Chains     Clock      Flops
=========  =========  ==================================================
0 to 15    clk        tile t on chains 4t to 4t+3, four chains a tile
16 to 18   clk        top ``clk`` flops
19         rp_clk     top ``rp_clk`` flops (the register-port front end)
=========  =========  ==================================================

``scan_in[19:0]`` enter on the west edge and ``scan_out[19:0]`` leave on
the east edge, at the ends of the band. Both clocks shift at 25 MHz.
Clock gates are ``orc_clock_gate`` instances on ``sg13g2_slgcp_1``.
Their test enable is on ``scan_en``, which opens them during shift.
In test, ``scan_mode`` bypasses the reset synchronizers, and both resets
come straight from their ports.

8 Floorplan
===========

8.1 Outline
-----------

The die is a 3:2 landscape rectangle sized for 52% starting utilization,
counting the standard cells of every level and all SRAMs over the core.
Every scan flop of the kit has a reset, and the smallest
(``sg13g2_sdfrbpq_1``) takes 63.5 um². Table 10 gives the area.

====================  ==============  ===============  ===========
Item                  Count           Area each        Area (mm²)
====================  ==============  ===============  ===========
Scan flops, tiles     4 x 4,000       63.5 um²         1.016
Scan flops, top       3,000           63.5 um²         0.191
Other cells           63,000          about 10 um²     0.630
SRAMs                 20              Table 6          2.326
Total                                                  4.163
====================  ==============  ===============  ===========

At 52% the core needs 4.163 / 0.52 = 8.01 mm², which at 3:2 is
3,466 x 2,311 um. The core is set at about 3,480 x 2,320 um. These
figures are estimates, and the first synthesis corrects them.

The rows are split so that the tiles and the band each start near 52%.
A tile holds 0.384 mm² of cells and 0.460 mm² of SRAM, so it needs
1.623 mm². With a channel of 25 um the tile is (3,480 - 25) / 2 =
1,727.5 um wide, and 1.623 mm² / 1,727.5 um gives tile rows of about
940 um. The top holds 0.301 mm² of cells and 0.488 mm² of SRAM, so its
band needs 1.516 mm², which over 3,480 um is about 440 um. Two tile rows
and the band make up the 2,320 um height.

8.2 Placement
-------------

The tiles stand two by two, NW in R0, NE in MY, SW in MX and SE in R180,
with a plain channel of at most 25 um between the west and east columns.
The own logic and SRAMs of the top form the band between the north and
south tile rows, from the west edge where the points enter to the east
edge where the labels leave. The pins of a tile lie on its edge facing
the band, at the end nearest the north-south centre line. The four pin
groups therefore lie within about 0.6 mm of the die centre.

Inside the NW tile, the two leaf banks stand side by side along the
outer edge with their pins toward the band, taking 1,649 um of the
1,727.5 um width with their halos. The two node banks stand side by side
along the inner edge, west of the pin group, with their pins facing
outward (MX). The descent logic lies along the pin edge of the node
banks, the scanner along that of the leaf banks, and the contexts between
them. The other tiles are mirror images.

Along the band, from west to east, lie the intake at the west pins,
frontier bank 0, the centre region on the centre line (query, merge,
sequencer and register file, where the tile pins and the channel from
the south edge arrive), frontier bank 1, and the labeler with the two box
banks stacked at the east pins. The ``bld_`` paths from the intake and
the ``lb_`` paths to the east pins cross about 1.5 mm of band, and each
gets one register stage on the way. Every SRAM keeps a halo of at least
20 um.

Table 11 gives the pin sides.

=====================================  =====================  ===========
Ports                                  Edge                   Clock
=====================================  =====================  ===========
``pt_``                                west                   clk
``lb_``                                east                   clk
``rp_``, ``clk``, ``rst_n``            south, at the channel  rp_clk, clk
``scan_en``, ``scan_mode``,            west, at the band      clk, rp_clk
``scan_in``
``scan_out``                           east, at the band      clk, rp_clk
=====================================  =====================  ===========

The 45 signals of the south edge reach the band through the 25 um
channel, which has about 110 vertical tracks (52 each on Metal2 and
Metal4 at 0.48 um, 7 on TopMetal1 at 3.28 um). The scan pins stand at
the band ends of the west and east edges to leave the channel to them.

8.3 Layers and power
--------------------

A tile routes Metal1 to TopMetal1 and blocks every layer up to TopMetal1
over itself, so top signals run in the band and the channel. The tile
grid has Metal5 horizontal and TopMetal1 vertical straps, with Metal5
crossing the Metal4 supply pins of the SRAMs, and the tile supply pins
are on TopMetal1. The top adds TopMetal2 horizontal straps across the
die, joined to the TopMetal1 pins of the tiles, and its supply pins are
on TopMetal2.

9 Budgets
=========

The budgets below follow from the targets at the slow corner (1.08 V,
125 C) with 5% OCV and a setup uncertainty of 0.26 ns. Table 12 gives
the timing budgets.

==================  =============================================================
Path                Budget
==================  =============================================================
SRAM read           Clock to data is 6.4 to 6.6 ns for the 512-word single-port
                    banks and up to 6.86 ns for the frontier banks. 8.70 ns minus
                    0.26 ns minus 6.86 ns x 1.05 leaves 1.24 ns, about 1.1 ns
                    after the setup of the capturing flop. Each SRAM output
                    therefore goes straight into a register at the macro edge.
Point stream        5.65 ns outside leaves 8.70 - 5.65 - 0.26 = 2.79 ns inside.
                    The ``pt_`` inputs and ``pt_ready`` are registers within
                    about 100 um of the west pins.
Label stream        3.9 ns outside leaves 4.54 ns inside. ``lb_valid``,
                    ``lb_data`` and the ``lb_ready`` capture are registers at the
                    east pins.
Register port       16 ns of the 40 ns ``rp_clk`` period outside, 23.74 ns inside.
Scan ports, shift   16 ns (40% of 40 ns) outside, as the register port.
Tile ports          Registered on both sides. The top wire between the two
                    registers has most of the cycle.
Placed timing       Within 5% of the period before routing (WNS no worse than
                    -0.43 ns), with scan flops, clock gates, OCV and uncertainty.
                    Sign-off at 0 ns or better.
==================  =============================================================

Hold is checked with 50 ps of uncertainty at the slow and fast corners.
The SRAM data and mask inputs need about 1.05 ns of hold at the slow
corner, and the address inputs about 0.85 ns. About 2,300 such pins,
each given about four ``buf_1`` stages of 7.3 um², come to about 3.6% of
the 1.84 mm² of cells. Hold buffers are planned at 5% of the cell area
and must stay under 10%.

Static IR drop is shared between the levels because their drops add.
The tile and the top may each drop 1.5% of the supply, 3% a rail in
all.

10 Kit update
=============

The first sign-off uses the kit as released. The late release then comes
in as an ECO on the frozen databases, with outline, pins and macros
unchanged and no banned instance left at any level. It bans these cells:

- ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
  ``sg13g2_dlygate4sd3_1``
- ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1`` and ``sg13g2_a221oi_1``
- ``sg13g2_o21ai_1``

It also raises the wire capacitance of Metal2 to Metal5 by 10%. The flow
keeps the don't-use list and the capacitance scale in one variable each,
and the ECO applies both through them without touching the flow.

The ban removes every OAI, a22oi, a221oi and delay cell of the kit, and
a replacement pair costs about 70 ps at the slow corner. The cost
therefore falls on carry logic and on hold repair, and the capacitance
change falls on the long band and tile-port wires. Two measures are
designed in. The arithmetic stages (distance unit, child offset, box
compare) keep at least 15% of the period (1.3 ns) as slack. Before the
first layout is frozen, a what-if timing run with Metal2 to Metal5 at
110% capacitance and every banned instance costed at its replacement
lists the paths that the ECO must mend, and the cell density leaves room
for resized and added cells beside them.

11 Throughput
=============

The reference frame builds and clusters within 300,000 cycles at 4 query
contexts and within 500,000 at 2. The cycles are counted as for
CYCLES_LO and CYCLES_HI (*Navarrete-ORC interface*, section 4.2). The
reference frame is the test case ``workload``, a full frame of 4,096
points at the reset values of RADIUS and MIN_POINTS, with 36 objects,
10% isolated points and between 8 and 16 neighbours on average for a
point of an object. Its recipe and the figures that the model measures
on it are given in *Navarrete-ORC test cases*, section 2. The workload
run of the testbench sends it twice back to back and prints
``FIGURE frame_cycles N`` for the longer frame.

The model's cycle estimate of the frame leaves about 40% of the limit at
4 contexts and about half of it at 2. At 4 contexts the leaf scanner sets
the pace, because an object lies mostly in one tile and its queries are
served by one distance unit at one point a cycle. At 2 contexts the
descent becomes the bound. If the workload run exceeds the limit, a
second distance unit on the other leaf bank is the first remedy.

12 Status
=========

The RTL is not frozen yet.
