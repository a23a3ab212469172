==========================================
Navarrete-ORC specification
==========================================

Navarrete-ORC groups each filtered lidar frame into objects for the
tracker. A frame of up to 4,096 points with signed 16-bit x, y and z is
stored in octrees, and the points are joined into clusters when they lie
within a radius of each other, breadth-first and with exact squared
distances. Every point leaves with a label, and every cluster of at least
MIN_POINTS points leaves with a bounding box. The design targets IHP
SG13G2 at 115 MHz (8.70 ns) at the slow corner and is then carried
through the late kit update by an ECO. The ports, records, registers and
resets seen from outside are specified in *Navarrete-ORC interface*, which
this document cites by section. This edition describes
release 1.3 and its low-power derivative of release 1.4 (section 13).
Where release 1.0 behaved otherwise, the text names it as the earlier
release. Release 1.2 adds a 125 MHz grade (8.00 ns) of both
levels, with the function, outline, pins and supplies of release 1.1,
laid out afresh from synthesis on the updated kit. Where the grade
differs, the text gives its figure beside that of the 115 MHz build.
Release 1.3 adds spare cells to both levels of the 115 MHz build
(section 12) and makes ``bld_start`` abort a tile's open operations by a
metal-only change on those spares.

1 Design
========

The design has two levels. The top, ``orc_top``, holds the point intake,
the clustering sequencer with its frontier, the labeler with the box
table, the register port and four instances of one hardened search tile,
``orc_tile``. A tile keeps the points that the hash gives it and answers
radius queries with its query contexts. Table 1 gives the own cells of one
instance as planned and as synthesized.

=========  =========  ======  =========  =============================
Level      Instances  Plan    Synthesis  SRAMs in each instance
=========  =========  ======  =========  =============================
orc_tile   4          17,000  17,154     2 node banks, 2 leaf banks
orc_top    1          14,000  \-         2 frontier banks, 2 box banks
=========  =========  ======  =========  =============================

The plan adds up to 82,000 placed cells, 31,000 unique, and 20 SRAMs. The
tile's count is that of run orc_tile-05-timing-rtl. The top's own count
has no run record yet.

The number of query contexts in a tile, ``QUERY_CONTEXTS``, sets most of
the size of the tile. It was planned at 4, may be set from 2 to 6, and is
set to 2 in ``orc_pkg``. At first synthesis the tile came to 16,911 cells
at 2 contexts, 23,681 at 4 and 29,732 at 6 (run orc_tile-00-contexts), so
2 contexts bring it nearest the estimate of 17,000 cells. Each context
costs about 3,000 cells and 670 flops. The reference frame meets both of
its throughput limits at 2 contexts (section 11). The other sizes are in
``orc_pkg``.

Each unit is one module in one file. SRAMs, clock gates and synchronizers
stand behind the wrappers ``orc_sram_*``, ``orc_clock_gate``, ``orc_sync``
and ``orc_reset_sync``. Table 2 lists the units.

=====  ==================  ==============================================================
Level  Unit                Function
=====  ==================  ==============================================================
top    orc_intake          point skid buffer, Morton code, hash, fill counts, spill,
                           writes on ``bld_``
top    orc_sequencer       frame phases, seeds, sweeps, cluster close, frame cycle count
top    orc_frontier        frontier queue on the two frontier banks, drop flag
top    orc_query           query box, tile mask, broadcast on ``qry_``, query credits
top    orc_merge           one result FIFO a tile, round-robin merge of ``res_``
top    orc_labeler         label records, box of the open cluster, box table, end record,
                           output buffer on ``lb_``
top    orc_regs            register port on ``rp_clk``, crossing, register file, status
tile   orc_tile_store      slot writes, build, node writes
tile   orc_tile_context    one query each (``QUERY_CONTEXTS`` instances), overlap mask,
                           descent stack
tile   orc_tile_descend    descent pipeline shared by the contexts
tile   orc_tile_scan       bucket queue, distance unit, claim, seeds, sweeps, record
                           buffer
tile   orc_tile_arb        node and leaf bank ports
=====  ==================  ==============================================================

2 Operation
===========

A frame passes through four phases (load, build, cluster and output),
which the phase field of STATUS shows. The next frame can start once the
end record of the previous one has been accepted.

2.1 Load
--------

The first point of a frame starts it. In the cycle after that point is
accepted, the top copies RADIUS and MIN_POINTS into its frame registers.
The intake then pulses ``bld_start`` to all four tiles, ahead of the first
``bld_valid``. The frame registers drive ``cfg_radius`` and
``cfg_radius_sq`` (r²) to the tiles for the whole frame.

The intake takes one point a cycle. For each of the first 4,096 points
of a frame it forms the Morton code (*Navarrete-ORC interface*, section
6.1), picks the home tile by the hash of section 8, and writes the code
to that tile with one ``bld_valid``. The intake keeps its own count of
the points sent to each tile. A home tile that already holds 1,024
points hands the point to the tile with the fewest points, and the spill
is recorded in the overflow flag and the spill map as that section
states. Because four tiles hold 4,096 points in all, a full frame
normally sets an overflow flag but loses no point. Points after the
4,096th are accepted at the port, dropped and counted. The count
saturates at 2,047 in the end record and at 8,191 in LAST_DROPPED.

The first point of a frame waits one cycle in the code stage while
``bld_start`` goes out ahead of it. The skid buffer can fill in that
cycle, so ``pt_ready`` can be low in one cycle early in each frame, the
one that section 2 of *Navarrete-ORC interface* names.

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
each done record of a query. Each point record of a query gives a label
record with the label of the cluster and the signed coordinates of the
point, updates the count and box of the cluster, and is pushed onto the
frontier with its owner tile (the tile that returned it) and slot. A
push onto a full frontier (512 entries) is dropped and sets the drop
flag. The dropped point stays claimed and unexpanded in its tile.

A cluster can close when the frontier is empty, every query credit is
back, and no result or record is in progress. If the drop flag is clear,
the cluster closes. If it is set, a sweep runs first, as follows.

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
record. ``pt_ready`` rises in the cycle after the end record is
accepted. The last-frame registers and FRAMES load one cycle after the
end record is accepted, and the phase returns to idle at the same time.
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
as a work word holding its level (bits 25:21), point count (20:10) and
first slot (9:0), with bit 31 clear, and is rewritten as a leaf or
internal word when its own turn comes. The build ends when every entry
written has had its turn, so no work word is left. The build cannot run
out of the 1,024 entries, and a crowded tile gets larger buckets instead.

The build makes at most one leaf bank access a cycle. The counting pass
reads one slot a cycle. In the permutation pass each slot read takes
three cycles to return its point, and the next read depends on that
point, so each move takes three cycles, with the write of the point in
hand in the cycle after the next read. A full tile of 1,024 points
builds in about 34,800 cycles in the reference frame, against the
24,038 cycles that the model's estimate assumes.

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
the expanded flag is written alone. In the low-power derivative a claim
writes the claimed bit alone, and the label field keeps the 0 of the store.

4 Search pipelines
==================

4.1 Descent
-----------

A query is taken by the lowest-numbered idle context, which loads the
centre, label and slot (centre and slot alone in the low-power
derivative). A cycle later it loads the clamped box of section
8 of *Navarrete-ORC interface*, which the tile forms from its input
registers and ``cfg_radius``. A context with ``qry_owner`` set first
writes the expanded flag of the centre's slot. The context then descends
from entry 0 through every occupied child whose cell overlaps the box. A
child cell of level L+1 with origin o and size s = 2^(15-L) overlaps the
box when o <= hi and o + s - 1 >= lo on every axis. The context forms
this overlap mask for the eight children of its node while the node is
being read, and registers it before the word returns.

The descent pipeline has one read port and one pick unit on each of the
two node banks. A context issues to the bank of its next entry (bit 0 of
the entry). When two contexts want one bank in the same cycle, the bank
serves them round-robin. Table 4 gives one level.

=====  ======================================================================
Cycle  Action
=====  ======================================================================
0      The entry address of the context is registered at its node bank.
1      The node word is registered at the macro edge.
2      For an internal node, the overlap mask of the context is combined
       with the occupancy mask. The occupied and overlapping children
       (the candidates) go onto the stack, and the lowest of them is picked
       with its rank, the number of occupied children below it. For a leaf
       with points, the bucket goes to the bucket queue. The context
       registers the result.
3      The next entry is formed, as the first child plus the rank or as
       the pop candidate of the stack, and the context requests the issue
       slot of its bank, then returns to cycle 0.
=====  ======================================================================

A context without a bank conflict therefore completes a level in 4
cycles, and an assertion in the context checks it. A read is also held
back while the bucket queue (8 entries) could not take a bucket from
every read in flight.

The stack holds one frame for each level, 16 in all. A frame holds the
first child entry, the occupancy mask and the candidates of the node at
that level on the current path, 26 bits a level. The candidates after the
child on the path are still to visit, and the origin of the current node
gives that child, so a pop moves the path and changes no frame. The pop
candidate (the lowest child left in the deepest frame that has one, and
its entry) is formed from the stack in two registered steps. It is
current whenever a pick result returns, because the stack changes only
with a pick result and the next one comes at least four cycles later.
When a node has no candidate and no pop candidate is left, the descent
ends, and the end marker of the context goes into the bucket queue with
its last bucket. The context is free again once its done record has been
sent.

4.2 Scan and claim
------------------

The scanner issues one token a cycle into a fixed pipeline that never
stalls. A token is a slot of the bucket at the head of the bucket queue,
a slot of a sweep or a seed search, or a token without a read (the done
marker of a query, the end of a sweep, the no-seed check). Consecutive
slots of a bucket alternate between the two leaf banks. Table 5 follows
one slot through the pipeline, counted from the cycle its address is at
the bank. The slot was granted its bank in the cycle before.

=====  ======================================================================
Cycle  Action
=====  ======================================================================
0      The slot address is registered at its leaf bank.
1      The slot word is registered at the macro edge, and the centre of the
       token's query is registered from its context.
2      The low 10 bits of the three differences d = p - c are formed, with
       their borrows, and the high 6 bits of each coordinate are
       registered beside them.
3      The high bits of each 17-bit d are finished, and d > r or d < -r on
       any axis marks the point out. Beside that test, the signed low 10
       bits of each d are squared, which equals the square of the 9-bit
       magnitude whenever d lies within -r to r (r is at most 511).
4      The squares are summed and compared with r².
5      Claim stage. The claim is decided, the record is written into the
       record buffer and the claim write is registered at the bank.
6      The label and the claimed bit are written through the bit mask. The
       low-power derivative writes the claimed bit alone.
=====  ======================================================================

A point is claimed at the claim stage when it lies within the radius, its
slot word shows it unclaimed, and no claim of its slot was decided in the
last six cycles. The comparison is needed because the read data of a
point cannot show a claim written after the read. A slot read sees every
claim decided before the cycle in which it was granted, because each such
claim reaches the macro no later than the read. It reaches the claim
stage six cycles after its grant, so the claims of the five cycles in
between are compared from the history. A claim decided in the grant cycle
itself cannot be of the same slot, because a possible claim holds the
scanner's read of its bank back, so five cycles of history would do and
six are kept. The claim history is a shift register of decided claims
that moves every cycle. It empties itself within six cycles, so
``bld_start`` does not clear it.

A claim write always takes its bank in the cycle after the claim stage.
In any cycle in which the point at the claim stage may claim in a bank,
the scanner's reads and the expanded-flag writes of that bank wait. That
condition is formed from registers alone, so that their grants do not
wait on the history compare. The scanner's read also gives way to an
expanded-flag write of its bank.

A claimed point is written into the record buffer as a point record. The
done marker of a query becomes its done record, after the last result of
its query, and returns the query credit at the top. The record buffer
has 8 entries, and a token is issued only while the buffer has room for
it and for every token already in flight, so the pipeline never has to
wait for the buffer. A record leaves the buffer only while the tile holds
a result credit (section 6.2 of *Navarrete-ORC interface*).

4.3 Other tile operations
-------------------------

Seeds and sweeps run only when no query is in flight at the tile, and
cannot meet a claim. The seed pointer starts each frame at slot 0 and
only rises. A seed search reads the slots from the seed pointer on, one
a cycle, claims the first unclaimed slot with ``qry_label`` and returns
it as the seed, and later slots of the search are dropped. In the
low-power derivative the seed claim writes the claimed bit alone and
``qry_label`` is not read. The query of
the seed therefore cannot return it again. In the cycle in which the
seed is claimed, the seed and no-seed tokens of the same search still in
the scanner's pipeline are dropped, so that a seed sent at once after the
seed record starts on a pipeline that holds none of the earlier search.
Release 1.0 lacked this drop and needed a completed query between two
seeds (section 6.2 of *Navarrete-ORC interface*). A search that reaches
slot n without an unclaimed slot returns a no-seed record. A sweep reads the
stored slots in slot order, one a cycle, returns each claimed and
unexpanded point, and ends with one done record.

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
Frontier bank  RM_IHPSG13_2P_512x32_c2_bm_bist  top     2          685.5 x 219.8  bits 31:0 and 59:32 of a 512-entry queue
                                                                                  of Morton code, owner tile and slot
Box bank       RM_IHPSG13_1P_256x64_c2_bm_bist  top     2          784.5 x 118.8  box low and box high records of 256
                                                                                  boxes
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

=========  ==============  ==============  ==============  ==================================
Clock      func            func, grade     shift           Drives
=========  ==============  ==============  ==============  ==================================
clk        8.70 ns         8.00 ns         40 ns           the top, the tiles and every SRAM
rp_clk     40 ns           40 ns           40 ns           the register-port front end
=========  ==============  ==============  ==============  ==================================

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
cycles (160 ns). The core reset needs the longer time. Every ``clk``
flop with a reset, including the request synchronizer and the
acknowledge register, clears when ``rst_n`` falls. Before ``rst_n`` rises, the handshake must also be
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
synchronizers within two ``clk`` cycles of each other, which the
registered tile ports absorb: the first transfer to a tile after a reset
comes no earlier than the sixth ``clk`` edge after the top's release.

The register-port reset needs less. When ``rp_rst_n`` falls, the front
end clears its request, its acknowledge synchronizer and ``rp_ack``. The
core must then see the request fall and lower its acknowledge before the
front end leaves reset and samples it again. That takes one ``clk``
cycle to the next edge, two through the request synchronizer and one for
the acknowledge register, 4 ``clk`` cycles (34.8 ns at the rated
period). The common minimum of 160 ns covers it with margin, and one
pulse of that length can drive both resets. It still does with ``clk``
at 40 ns, the slowest period that section 1 of *Navarrete-ORC
interface* allows, where the 4 ``clk`` cycles take the whole 160 ns:
the front end's acknowledge synchronizer is reset by the port's release
synchronizer, so it stays in reset for that synchronizer's two
``rp_clk`` edges after ``rp_rst_n`` rises and samples the acknowledge
only after them.

6.4 Reset of one domain
-----------------------

The port behaviour of each reset is given in section 5 of
*Navarrete-ORC interface*, and what stays inside follows here.

A core reset alone resets the ``clk`` state of the top and the tiles.
Registers that hold only data have no reset and are written again before
they are read. The fill counts, the build done flags, the seed pointers,
the claim histories, the frontier and box table pointers, the result credits and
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

6.5 Reset distribution of the 125 MHz grade
--------------------------------------------

Release 1.1 left the synchronized core reset to the repair of the flow,
which buffered it by fanout as a chain of about 20 buffers from the
synchronizer to the farthest flop. The grade builds it as a tree of
equal depth at each level before the clock tree, and the later repairs
keep it as built (``flow/reset_tree.tcl``). The root is a
``sg13g2_buf_16`` beside the scan-mode mux behind the synchronizer. Below
it the sinks are split in halves across the longer side of their spread
until each group holds at most 8 sinks, the library's fanout limit. Each
group is driven by a ``sg13g2_buf_2`` at its centre, and the groups of
those buffers by ``sg13g2_buf_8`` cells in the same way. Table 8a gives
the trees.

==========  ============================  ======  =======  ======
Level       Reset                         Sinks   Buffers  Levels
==========  ============================  ======  =======  ======
orc_tile    ``rst_n`` after ``u_rst``     3,679   527      4
orc_top     ``rst_n`` after the core      674     99       4
            synchronizer
orc_top     ``rp_rst_n`` after the port   6       1        1
            synchronizer
==========  ============================  ======  =======  ======

Recovery and removal are checked on every flop at each corner, from the
synchronizer's flop through the tree. The reset rules of section 6.3
stay as they are: the minimum length of 160 ns and no transfer accepted
while in reset.

6.6 Clock trees of the 125 MHz grade
-------------------------------------

Release 1.1 took the tree builder's choice of cells, which put
``sg13g2_buf_1`` and ``sg13g2_buf_2`` stages between root and leaves (the
top reached its leaf buffers at 2.185 ns at the slow corner). The grade
plans each tree as Table 8b gives. Every stage is a buffer of drive 4 or
more, so that the slow corner scales each stage alike, and the tree
builder neither inverts nor copies a clock gate, so that the netlist keeps
the gates of the RTL for the equivalence check.

.. list-table:: Table 8b. Clock-tree plan of the grade
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - orc_tile
     - orc_top
   * - Cells
     - ``sg13g2_buf_4``, ``_8`` and ``_16``, root ``sg13g2_buf_16``
     - the same
   * - Root
     - the ``clk`` pin in the tile's pin group on its inner edge
     - the ``clk`` pin in the south pin group at the die's centre line
   * - Leaf clusters
     - at most 8 sinks
     - at most 8 sinks
   * - Clock-pin transition
     - at most 0.40 ns (constraints), 0.15 ns aimed
     - at most 0.40 ns (constraints), 0.20 ns aimed
   * - Insertion at slow
     - 1.1 to 1.3 ns
     - top registers at the tiles' pin arrival plus the tiles' own
       insertion
   * - Skew at slow
     - at most 0.10 ns over the tree, routing reserve included
     - top registers within 0.25 ns of each other
   * - Clock gates
     - the four ``sg13g2_slgcp_1`` of the query contexts stand beside
       their registers, and the builder balances their branches against
       the free ones
     - the three ``sg13g2_slgcp_1`` (box table, last read, configuration)
       likewise
   * - SRAM clocks
     - the four banks are sinks of the register tree and arrive within
       the registers' spread widened by the skew bound, which the tree
       stage checks
     - the frontier and box banks keep the early macro clock of 1.1, about
       0.9 ns ahead of their capture registers, which gives their reads
       that time
   * - Tile insertion
     - \-
     - each tile's ``clk`` pin is a sink with the insertion of its timing
       view, so the tree reaches it earlier by that much and the flops of
       both levels share one arrival

The clock's share of the on-chip variation is 5% of each branch that the
launch and capture paths do not share. At an insertion of 1.2 ns with
the branches parting near the root, it costs at most about 0.12 ns of a
path, less what the common part of the tree gives back.

7 Scan
======

Every flop is a scan flop. No chain mixes ``clk`` and ``rp_clk`` flops,
and no chain ends on the first flop of a synchronizer, whose first stage
is stitched straight ahead of its second. Table 9 gives the 20 chains of
the top.

=========  =========  ==================================================
Chains     Clock      Flops
=========  =========  ==================================================
0 to 15    clk        chain 4t+k is chain k of tile t, four a tile
16 to 18   clk        top ``clk`` flops
19         rp_clk     top ``rp_clk`` flops (the register-port front end)
=========  =========  ==================================================

The tile cuts its flops into four wedges of equal count by their bearing
from its scan pins, and each chain walks its wedge outwards and back, so
that both of its ends stay beside the pins (run orc_tile-04-two-contexts).
The top walks its own ``clk`` flops from west to east in 20 um columns
and deals them in turn to chains 16, 17 and 18, so that each starts at
the scan inputs on the west edge and ends at the outputs on the east
edge. In run orc_top-02-chains these chains hold 1,400, 1,399 and 1,400
flops, and chain 19 holds the 33 ``rp_clk`` flops.

``scan_in[19:0]`` enter on the west edge and ``scan_out[19:0]`` leave on
the east edge, at the ends of the band. Both clocks shift at 25 MHz.
Clock gates are ``orc_clock_gate`` instances on ``sg13g2_slgcp_1``.
Their test enable is on ``scan_en``, which opens them during shift.
In test, ``scan_mode`` bypasses the reset synchronizers, and both resets
come straight from their ports.

8 Floorplan
===========

8.1 Starting derivation
-----------------------

The die is a 3:2 landscape rectangle sized for 52% starting utilization,
counting the standard cells of every level and all SRAMs over the core.
Every scan flop of the kit has a reset, and the smallest
(``sg13g2_sdfrbpq_1``) takes 63.5 um². The plan derived the first outline
from the area of Table 10.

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
3,466 x 2,311 um, so the core was first set at about 3,480 x 2,320 um.
The rows are split so that the tiles and the band each start near 52%.
A tile holds 0.384 mm² of cells and 0.460 mm² of SRAM, so it needs
1.623 mm². With a channel of 25 um the tile is (3,480 - 25) / 2 =
1,727.5 um wide, and 1.623 mm² / 1,727.5 um gives tile rows of about
940 um. The top holds 0.301 mm² of cells and 0.488 mm² of SRAM, so its
band needs 1.516 mm², which over 3,480 um is about 440 um. Two tile rows
and the band make up the 2,320 um height.

8.2 Outline as built
--------------------

The flow derives the outline from the tile. The die of the tile is sized
for 52.4% from its own synthesized cells, every flop counted as a scan
flop, and its SRAMs, and its core keeps one site and one track of margin
inside the die. The die of the top is two tile widths and the channel
wide, in whole 0.48 um sites with the channel at most 25 um. The 3:2
ratio then sets the height in whole 3.78 um rows, and the band takes
what the two tile rows leave. Both outlines are fixed at the RTL freeze,
and the specification's limits hold each die area as a goal (at most
1,549,100 um² for the tile and 7,873,000 um² for the top). Table 11 gives
the outline as built, with the run that gave each figure.

=========================  ================  ===================  ===========================
Figure                     Plan (8.1)        As built             Run
=========================  ================  ===================  ===========================
Tile die (um)              1,727.5 x 940     1,705.92 x 908.04    orc_tile-06-route
Tile core (um)                               1,704.96 x 907.20    orc_tile-06-route
Tile die area (um²)                          1,549,044            orc_tile-06-route
Tile utilization           52%               52.5% of the die,    orc_tile-06-route
                                             52.6% of the core
Die (um)                   3,480 x 2,320     3,436.80 x 2,290.68  orc_top-05-routed-tile
Die area (um²)                               7,872,609            orc_top-05-routed-tile
Channel (um)               25                24.96                orc_top-05-routed-tile
Band height (um)           440               474.60               orc_top-05-routed-tile
Die utilization            52%               52.3%                orc_top-05-routed-tile
Band utilization           52%               52.8%                orc_top-05-routed-tile
=========================  ================  ===================  ===========================

The die is 1% narrower and lower than the plan's, because the synthesized
tile holds 353,432 um² of cells with its scan flops against the plan's
384,000 um². A die sized from the area of every level at exactly 52%
would be 3,445 x 2,297 um (floorplan report of run
orc_top-05-routed-tile). The kit-update ECO keeps both outlines, the pins
and the macros unchanged.

The 125 MHz grade keeps the outline of release 1.1. Its floorplan takes
the tile's die and rows from the 1.1 floorplan instead of sizing them,
the top's die follows from the tile as above, and the pins and macros
stand where they stood. Sign-off compares ports, pin shapes, pin order
and outline of each level with the 1.1 layout. The 52% start sized the
outline on the kit as first released. On the updated kit the same
function synthesizes larger, because the banned cells' cheapest legal
replacements are larger and the faster clock sizes cells up, so the
grade starts denser in the same outline. Table 11a gives the start of
each level at its first floorplan, with the same count as Table 11
(every flop as a scan flop, and the SRAMs), beside the 115 MHz build.
The cell area of each level is bounded by the specification's limits at
that of the kit-update build at sign-off (460,584 um² for the tile and
518,423 um² for the top's own cells), so the grade costs no area over
the build that chip integration has.

==========================  ===============  =============================
Figure                      115 MHz build    125 MHz grade, first floorplan
==========================  ===============  =============================
Tile cells with scan flops  353,432 um²      369,143 um²
Tile utilization            52.5% (die)      53.5% (die), 53.8% (core)
Top's own cells             373,754 um²      388,251 um²
Die utilization, top        52.3%            53.2%
Band utilization            52.8%            53.7%
==========================  ===============  =============================

The grade starts at 53.5%, below the 55 to 56% at which the kit-update
build was signed off, because a fresh synthesis maps straight to legal
cells where the ECO replaced each banned cell in place.

8.3 Placement
-------------

The tiles stand two by two, NW in R0, NE in MY, SW in MX and SE in R180,
with a plain channel of at most 25 um between the west and east columns.
The own logic and SRAMs of the top form the band between the north and
south tile rows, from the west edge where the points enter to the east
edge where the labels leave. The pins of a tile lie on its edge facing
the band, at the end nearest the north-south centre line. The four pin
groups therefore lie within about 0.6 mm of the die centre.

Inside the NW tile, the two leaf banks stand side by side along the
outer edge in R0, with their pins toward the band, the first at the
west end of the core and the second two halos further on. The two
node banks stand side by side along the inner edge from the west end, in
MX, with their pins toward the logic of the tile. The pin group takes the
rest of the inner edge, to the east, with one pin every two tracks,
alternating Metal2 and Metal4. The logic of the tile is placed freely,
because regions for the descent and the scanner along the bank edges cost
1.3 ns on the store's leaf address path (run orc_tile-03-unit-bands). The
other tiles are mirror images.

Along the band, from west to east, lie the intake at the west pins,
frontier bank 0, the centre region on the centre line (query, merge,
sequencer and register file, where the tile pins and the channel from
the south edge arrive), frontier bank 1, and the labeler between the two
box banks at the east pins. The frontier banks stand mirrored about the
centre line with their pins down, bank 1 60 um west of the box banks. The
box banks face each other across the labeler rows. The intake is held to
the first 250 um of the band and the labeler to the band east of
frontier bank 1, when the netlist gives the module of every gate. The
``bld_`` paths from the intake and the ``lb_`` paths to the east pins
cross about 1.5 mm of band, and each gets one register stage on the way.
Every SRAM and tile keeps a halo of 20 um.

Table 12 gives the pin sides and layers.

=====================================  =====================  ===================  ===========
Ports                                  Edge                   Layer                Clock
=====================================  =====================  ===================  ===========
``pt_``                                west                   Metal3               clk
``lb_``                                east                   Metal3               clk
``rp_``, ``clk``, ``rst_n``            south, at the channel  Metal2 and Metal4    rp_clk, clk
``scan_en``, ``scan_mode``,            west, at the band      Metal3               clk, rp_clk
``scan_in``
``scan_out``                           east, at the band      Metal3               clk, rp_clk
=====================================  =====================  ===================  ===========

The 45 signals of the south edge reach the band through the 25 um
channel, which has about 110 vertical tracks (52 each on Metal2 and
Metal4 at 0.48 um, 7 on TopMetal1 at 3.28 um). They alternate between
Metal2 and Metal4. The scan pins stand at the band ends of the west and
east edges to leave the channel to them.

8.4 Layers and power
--------------------

A tile routes Metal1 to TopMetal1 and blocks every layer up to TopMetal1
over its whole outline, so top signals run in the band and the channel.
The tile grid has Metal1 rails and TopMetal1 straps across them, with a
via stack at every crossing. The core of the tile has no Metal5 straps,
because Metal5 runs along the rails, and its vias down to every rail
would wall off Metal2 and Metal4 along the whole tile. Over the banks,
Metal5 straps cross the Metal4 supply pins of the SRAMs and meet the
TopMetal1 straps. The TopMetal1 straps run to the tile edge and are the
supply pins of the tile over their whole length.

The top adds TopMetal2 straps along the die, 10 um wide at a 60 um pitch,
joined to the TopMetal1 pins of the tiles. In the band, TopMetal1 strap
pairs join the Metal1 rails to TopMetal2, and one pair stands centred in
the tile channel over the full height, since only it joins the TopMetal2
straps over the two tile rows to those of the band. The supply pins of
the top are on TopMetal2 alone.

9 Budgets
=========

The budgets below follow from the targets at the slow corner (1.08 V,
125 C) with 5% OCV and a setup uncertainty of 0.26 ns. Table 13 gives
the timing budgets of the 115 MHz build and of the 125 MHz grade. The
outside delays of the ports are the neighbours' logic and the wires
across the die, which the faster clock does not shorten, so they stay in
nanoseconds, and the inside shrinks by the full 0.70 ns.

.. list-table:: Table 13. Timing budgets
   :header-rows: 1
   :widths: 16 42 42

   * - Path
     - 115 MHz (8.70 ns)
     - 125 MHz grade (8.00 ns)
   * - SRAM read
     - Clock to data is 6.4 to 6.6 ns for the 512-word single-port banks
       and up to 6.86 ns for the frontier banks. 8.70 ns minus 0.26 ns
       minus 6.86 ns x 1.05 leaves 1.24 ns, about 1.1 ns after the setup of
       the capturing flop. Each SRAM output therefore goes straight into a
       register at the macro edge.
     - At the planned clock-pin transition of 0.40 ns and a 10 fF load the
       slow tables give 6.55 ns (512 x 64), 6.51 ns (512 x 32), 6.69 ns
       (frontier) and 5.30 ns (box). For the 512 x 64 bank, 6.55 x 1.05 =
       6.87 ns, the setup of a ``sg13g2_sdfrbpq`` capture flop (0.32 ns),
       the uncertainty (0.26 ns) and 5% on both clock branches (at most
       0.12 ns at 1.2 ns of insertion) come to 7.57 ns, which leaves
       0.43 ns and more as the tree shares its trunk. The frontier bank's
       7.02 ns needs 7.72 ns, which its early macro clock (section 6.6)
       covers. 6.86 ns is the table's corner at a 0.595 ns clock slew,
       which the clock-pin limit keeps out.
   * - Point stream
     - 5.65 ns outside leaves 8.70 - 5.65 - 0.26 = 2.79 ns inside. The
       ``pt_`` inputs and ``pt_ready`` are registers within about 100 um of
       the west pins.
     - 5.65 ns outside leaves 8.00 - 5.65 - 0.26 = 2.09 ns inside, for the
       port buffer, the wire from the west pins and the capture setup. The
       registers stay within about 100 um of the pins.
   * - Label stream
     - 3.9 ns outside leaves 4.54 ns inside. ``lb_valid``, ``lb_data`` and
       the ``lb_ready`` capture are registers at the east pins.
     - 3.9 ns outside leaves 3.84 ns inside, with the same registers.
   * - Register port
     - 16 ns of the 40 ns ``rp_clk`` period outside, 23.74 ns inside.
     - unchanged, since ``rp_clk`` stays at 40 ns
   * - Scan ports, shift
     - 16 ns (40% of 40 ns) outside, as the register port.
     - unchanged
   * - Tile ports
     - Registered on both sides. The tile's constraints leave 80% of the
       period (6.96 ns) outside each tile port in functional mode and 40%
       in shift, and keep 1.74 ns for the tile's own register, port buffer
       and wire.
     - The same 80% as a share of the period, 6.40 ns outside, so the tile
       keeps 1.60 ns. An input takes its port buffer, the hold cells that
       the top's short wire needs, the wire to the register, the setup and
       the 0.26 ns of uncertainty. The worst of the kit-update tile needed
       1.156 ns (``bld_point[35]``). In the grade the worst
       (``cfg_radius_sq[10]``) takes 0.13 ns in its port buffer, 0.22 ns in
       two hold cells, 0.32 ns of setup and the uncertainty, and keeps
       +0.51 ns (run grade125-01-budget). The top's wire then gets 6.40 ns
       less its own register and setup. No locked limit holds this split,
       so the flat timing of both levels at 8.00 ns checks it.
   * - Other ports
     - 40% of their clock outside, in both modes.
     - unchanged
   * - Placed timing
     - Within 5% of the period before routing (WNS no worse than
       -0.43 ns), with scan flops, clock gates, OCV and uncertainty.
       Sign-off at 0 ns or better.
     - Within 5% of the period (WNS no worse than -0.40 ns). Sign-off at
       0 ns or better.
   * - Electrical limits
     - the library's own (2.507 ns transition, fanout 8)
     - data transition at most 1.20 ns, inside the tables' last inner point
       (1.263 ns), clock-pin transition at most 0.40 ns, fanout 8, in the
       constraints of both levels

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
and the ECO applies both through them without touching the flow. The
125 MHz grade reads the same settings (``eco/orc_kit_update.tcl``) from
synthesis on, in every placement, repair and extraction, so no banned
cell enters it.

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

The reference frame must build and cluster within 300,000 cycles at 4
query contexts and within 500,000 at 2. The cycles are counted as for
CYCLES_LO and CYCLES_HI (*Navarrete-ORC interface*, section 4.2). The
reference frame is the test case ``workload``, a full frame of 4,096
points at the reset values of RADIUS and MIN_POINTS, with 36 objects,
10% isolated points and between 8 and 16 neighbours on average for a
point of an object. Its recipe and the figures that the model measures
on it are given in *Navarrete-ORC test cases*, section 2. The workload
run of the testbench (``+test=workload +case=workload``) sends it twice
back to back and prints ``FIGURE frame_cycles N`` for the longer frame.
The query context check builds the same testbench from a copy of the
package with another value of ``QUERY_CONTEXTS`` and runs the workload
test on it. Table 14 gives the measured frames with the model's
estimates.

========  ========  ==============  ============================================
Contexts  Measured  Model estimate  Run
========  ========  ==============  ============================================
2         283,304   246,304         workload run of the testbench, and the
                                    query context check
4         205,279   175,580         query context check at 4
6         197,963   172,797         query context check
========  ========  ==============  ============================================

At the value of 2 that the package sets, the frame takes 283,304 cycles.
That is within the 500,000 cycles allowed at 2 contexts and also within
the 300,000 allowed at 4, with 5.6% to spare on the latter. A pipeline
stage added to the descent or the scanner eats into that margin, so it
must be checked against the workload run. The build takes about 34,800
of these cycles against the model's 24,038, because each move of the
permutation pass waits three cycles for its slot read (section 3).

From 2 to 4 contexts the frame shortens by 28%, and from 4 to 6 by 4%
only. More contexts than 4 gain little. The model finds the frame bound by the
leaf scanner at 4 contexts, because an object lies mostly in one tile and
its queries are served by one distance unit at one point a cycle. If the workload run exceeds the limit, a second
distance unit on the other leaf bank is the first remedy.

12 Spare cells
==============

From release 1.3 the 115 MHz build carries spare modules at both levels,
so that a later logic change can be made in metal and vias alone. They
are added by an all-layer ECO on the routed seed build (``make spare-tile
spare-top``), which keeps outline, pins, pin order, macros, clock tree
and power grid. A later change takes the spares that it needs by query
and connects them with new wires, as the frame abort of release 1.3 does
(*Navarrete-ORC interface*, section 6.4).

12.1 Module
-----------

Every module holds the cells of Table 15. They are chosen for what a
metal-only change at this design needs: inverters and buffers to restore
or split a signal, two-input gates to gate a next state or an enable, an
AND-OR for a priority term, the exclusive gates of a counter bit, a mux
for a select, drive-4 buffers for long wires and hold, and a scan reset
flop for a new state bit. The kit update bans the delay cells, the
drive-1 AOIs and ``sg13g2_o21ai_1``, and the kit has no OAI above drive 1,
so the module holds no delay cell and no OAI, and its AOI is
``sg13g2_a21oi_2`` (review R36).

.. table:: Table 15. Cells of one spare module

   =====================  =====  ==========  =============================================
   Cell                   Count  Area (um²)  Use
   =====================  =====  ==========  =============================================
   ``sg13g2_inv_2``       2      7.26        inversion, a low-active control
   ``sg13g2_inv_4``       1      10.89       inversion that drives a branch
   ``sg13g2_nand2_2``     2      10.89       gating, with an inverter an AND
   ``sg13g2_nor2_2``      2      10.89       gating, clear terms
   ``sg13g2_and2_2``      2      10.89       a next state or enable gated low
   ``sg13g2_or2_2``       2      10.89       a next state or enable forced high
   ``sg13g2_a21o_2``      2      14.52       a priority term, or an AND with B1 left low
   ``sg13g2_a21oi_2``     1      14.52       the same, inverted
   ``sg13g2_xor2_1``      1      14.52       counter bit, compare
   ``sg13g2_xnor2_1``     1      14.52       counter bit, compare
   ``sg13g2_mux2_2``      1      19.96       a select, a next state held or replaced
   ``sg13g2_buf_4``       2      14.52       long wires, fanout, hold
   ``sg13g2_sdfrbpq_1``   1      63.50       a new state bit
   ``sg13g2_tielo``       6      7.26        ties of every input, at most 7 each
   ``sg13g2_tiehi``       1      7.26        a logic one for a later change
   =====================  =====  ==========  =============================================

The module has 27 cells and 348.36 um². Its 42 inputs, the flop's
included, are tied low by its six ``tielo`` cells, seven each, below the
fanout limit of 8 of the kit's Liberty files. Outputs are left open, and
the ``tiehi`` output is open too. The spare flop has its clock, data,
scan data, scan enable and reset tied low, so it is unclocked and held in
reset, and it is on no scan chain. A change that uses it joins its clock
to the nearest clock leaf with room (at most seven sinks), its reset to
the nearest branch of the reset tree, and leaves it off the chains or
stitches it by a metal change of the chain's ends. Unused inputs of a
spare that a change takes stay on their tie net. The spares are held
``dont_touch``, so that no repair removes or sizes them.

12.2 Pitch
----------

A spare that gates a register's next state cuts the data net at the
register and routes it to the spare and back, so a spare at a distance d
adds about 2d of wire and a gate to the path. At the slow corner with the
kit update's capacitance the plan review estimates 0.47 ns at 150 um and
0.65 ns at 250 um (R34), that is about 0.20 ns plus 1.8 ps a micrometre.
Keeping 0.2 ns of each register's slack for derate and the routed repair,
a register with a late slack s reaches spares within
(s - 0.4 ns) / 1.8 ps/um, which is 110 um at 0.6 ns and 330 um at 1.0 ns.

Table 16 gives the tight register groups of the seed build, the
registers with less than 1.0 ns of late slack at the slow corner at
8.70 ns with the extracted parasitics of the updated capacitance (run
orc_tile-spare-01-base, ``make spares-tight``). The tile's tightest
registers are its input registers at about 0.6 ns, whose slack comes
from the 80% port budget, and the top's are the merge's at 0.63 ns. They
set the reach at 100 um. Because a later change may fall on any register
of these groups, and the logic of both levels is placed freely, the
module pitch is drawn so that every point of a logic region lies within
100 um of a module.

.. table:: Table 16. Tight register groups of the seed build

   =====  ==============================  =========  ===========  =================================
   Level  Group                           Registers  Worst slack  Worst endpoint
   =====  ==============================  =========  ===========  =================================
   tile   input registers                 156        +0.577 ns    ``qry_label_q[5]``
   tile   scanner (``u_scan``)            3          +0.993 ns    ``u_scan.sd_iptr_q[10]``
   top    merge (``u_merge``)             3          +0.629 ns    ``u_merge.out_entry_q[37]``
   top    intake (``u_intake``)           2          +0.880 ns    ``u_intake.gap_q[0]``
   =====  ==============================  =========  ===========  =================================

The modules stand on a staggered lattice of 150 um columns and 130 um
rows, with every other row shifted by half a column. The farthest point
of such a lattice from a module is (b² + a²/4) / 2b = 86.6 um for a =
150 um and b = 130 um, which leaves 13 um for the legalizer and the
edges. The rows are centred in the height of the logic region, and where
a row's legal stretch ends more than half a column from its last lattice
point, at the core's edge or a macro's halo, one more module stands just
inside that end. No module stands in an SRAM or tile, in a 20 um halo, in
the channel between the tile columns or outside the core, and none is
placed by knowledge of a planned change. A point with no free sites
within half a row pitch, as in the densest part of the top's centre
region, is skipped. Table 17 gives the count and area at each level
(run orc_tile-spare-01-base). The share is that of the level's
standard-cell area without fill, spares included. The completed rows
cost a third more modules than the bare lattice (44 and 39), which left
input registers of the tile's south-east corner 134 um from a module.

.. table:: Table 17. Spare modules of each level

   =====  =======  =====  ==========  =====  ====================================
   Level  Modules  Cells  Area (um²)  Share  Largest distance of a tight register
   =====  =======  =====  ==========  =====  ====================================
   tile   63       1,701  21,947      4.55%  80.0 um (``qry_point_q[0]``, +0.679 ns)
   top    64       1,728  22,295      4.12%  66.4 um (``u_merge.out_entry_q[4]``)
   =====  =======  =====  ==========  =====  ====================================

12.3 Regions of the top
-----------------------

The top's modules stand in its band, over the intake at the west pins,
the centre region with the query unit, merge, sequencer and register
file, and the labeler between the box banks at the east pins, with the
frontier banks and their halos left out. The inventory by type and region
of each level is written by ``make checks-spare`` and handed off with the
build (``orc_tile.spares.tsv``, ``orc_top.spares.tsv``).

13 Power
========

Release 1.4 is a low-power derivative of the 1.3 hand-off
(``orc_tile_lp``, ``orc_top_lp``) with the function, ports, outline, pins
and macros of 1.3. It gates register groups through ``orc_clock_gate``,
settles review R20 by a claim write that no longer drives the label field of a
slot, and reads the box banks only when a read is issued. On the reference
frame workload at the typical corner, as sign-off's power check measures
it, a tile must draw at most 18.5 mW and the block 96.0 mW. Release 1.3
draws 21.82 mW and 112.96 mW (runs orc_tile_eco_abort and
orc_top_eco_abort of record signoff-06-release-1-3). The top's own share
is 112.965 - 4 x 21.8165 = 25.70 mW, so with the tiles at 18.5 mW it must
come to 22.0 mW. Sign-off counts each tile with the report that the top's
tile macro names, the report of ``orc_tile_lp`` for ``orc_top_lp``, and
the top's run record must give the tiles' part and its own apart (R43).

13.1 Breakdown of release 1.3
-----------------------------

The power run reads the final netlist, the extracted parasitics and the
workload's activity at typ_1p20V_25C with ``clk`` at 114.94 MHz, and
``make power-breakdown`` divides it up. Table 18 gives the units of each
level and the clock tree (runs orc_tile_eco_abort and orc_top_eco_abort).
The top's shares are of its own 25.70 mW.

.. table:: Table 18. Power of release 1.3 by unit

   =====  ============================================  =====  ======  =====
   Level  Unit                                          Flops  mW      Share
   =====  ============================================  =====  ======  =====
   tile   ``u_scan``                                    1,237  5.703   26.1%
   tile   ``g_ctx[0]`` and ``g_ctx[1]``                 1,384  4.990   22.9%
   tile   ``u_arb`` with the node and leaf banks        390    2.089   9.6%
   tile   ``u_store``                                   332    1.614   7.4%
   tile   tile level and ``u_descend``                  336    1.454   6.7%
   tile   clock tree, 564 buffers                              5.932   27.2%
   tile   ``u_rst``, hold buffers and spares            2      0.035   0.2%
   tile   total                                         3,681  21.817  100%
   top    ``u_merge``                                   2,025  9.463   36.8%
   top    ``u_labeler`` with the box banks              619    2.158   8.4%
   top    ``u_intake``                                  360    1.701   6.6%
   top    ``u_frontier`` with the frontier banks        284    1.124   4.4%
   top    ``u_query``                                   250    0.979   3.8%
   top    ``u_sequencer`` and ``u_regs``                279    0.722   2.8%
   top    top level                                     411    1.808   7.0%
   top    clock tree, 739 buffers                              7.722   30.0%
   top    reset synchronizers, config gate, hold cells  4      0.023   0.1%
   top    own total                                     4,232  25.699  100%
   =====  ============================================  =====  ======  =====

The flops and the clock tree draw 96.9% of the tile and 98.9% of the
top's own part, and the flops' clock pins with the tree alone 95.2% and
98.1%. The SRAMs draw 1.1% and 0.3%, and logic and hold buffers less than
2%. Nearly every flop is clocked at every edge, since 1.3 gates only 332
flops of the tile and 262 of the top.

Sign-off books a flop's clock pin at every edge, whether or not the flop
changes. The power run adds the ``CLK`` group without a condition (21.5 fJ
a cycle at the runs' clock slews in the typical Liberty) to the state
group of the flop (21.1 to 21.2 fJ with Q low, 21.7 to 21.8 fJ with Q
high), so a held ``sg13g2_sdfrbpq_1`` costs 42.6 to 43.3 fJ a cycle, 4.89
to 4.98 uW at 114.94 MHz. A closed gate saves that for each flop behind
it, and the flops behind the 1.3 tile's gates are booked at 0.01 to
0.06 uW.

Table 19 gives the register groups that the measures of section 13.2 touch
and the largest ones that stay free, with their power in the same runs.
The open share is the part of the workload's cycles with the enable high,
as the hold-value check counts it on the 1.3 RTL (``make lp-hold``, run
``+test=workload +case=workload`` of the top bench, 567,036 cycles), over
the gates of the group and the four tiles.

.. table:: Table 19. Register groups of release 1.3

   =====  ===================================================================  =====  =====  ===========  =======
   Level  Registers                                                            Flops  mW     Open share   Measure
   =====  ===================================================================  =====  =====  ===========  =======
   tile   record buffer (``u_scan.f_kind_q``, ``f_point_q``, ``f_slot_q``)     480    2.222  0.17%        G1
   tile   stack frames of both contexts (``cand_q``, ``occ_q``, ``base_q``)    768    3.527  0.36%        G2
   tile   bucket queue (``u_scan.bq_ctx_q``, ``bq_first_q``, ``bq_count_q``,   184    0.781  0.50%        G3
          ``bq_last_q``)
   tile   leaf write data (``u_arb.lf_din_q``)                                 120    0.575  3.69%        G4, R20
   tile   bank read data (``u_arb.rd_lf_q``, ``rd_nd_q``)                      154    0.649  10.2%, 5.9%  G5
   tile   build registers of ``u_store``                                       253    1.205  12.1%        G6
   tile   result port (``res_kind_q``, ``res_point_q``, ``res_slot_q``)        60     0.289  1.33%        G7
   tile   labels (``qry_label_q``, ``u_scan.sd_label_q``, the contexts'        48     0.103  \-           R20
          ``label_q``)
   tile   scanner pipeline (``t3`` to ``t6`` stages, ``tslot_q``,              435    1.880  every edge   free
          ``win_slot_q``)
   tile   input registers and ``q_lo_q``, ``q_hi_q``                           236    0.967  every edge   free
   tile   node write data (``u_arb.nd_din_q``)                                 64     0.316  every edge   free
   top    merge entries (``u_merge.entry_q``)                                  1,920  8.915  0.17%        T1
   top    merge output (``u_merge.out_entry_q``, ``out_tile_q``)               62     0.291  5.32%        T2
   top    spare records (``u_labeler.spare_q``)                                192    0.746  0.49%        T3
   top    frontier buffer (``u_frontier.buffer_entry_q``)                      120    0.454  1.43%        T4
   top    label output (``u_labeler.lb_data_q``)                               64     0.306  100%         free
   top    result inputs (``res_point_q``, ``res_slot_q``, ``res_kind_q``)      240    1.159  every edge   free
   top    intake skid (``u_intake.skid_entry_q``)                              98     0.465  every edge   free
   =====  ===================================================================  =====  =====  ===========  =======

Table 20 gives the clock tree and the SRAM banks of each level (same
runs). The capacitances are those of the extracted clock nets and of their
loads' pins.

.. table:: Table 20. Clock tree and SRAMs of release 1.3

   ===============================  ========================  ===========================
   Item                             orc_tile                  orc_top, own part
   ===============================  ========================  ===========================
   Tree buffers                     564 (473 ``buf_4``)       739 (572 ``buf_4``)
   Tree power                       5.932 mW                  7.722 mW
   Leaf ``buf_4`` power             5.138 mW                  5.596 mW
   Wire and pin capacitance         10.205 pF and 13.570 pF   12.550 pF and 16.840 pF
   Flop clock pins                  3,681                     4,232
   Flop clock pins as booked        14.845 mW                 17.492 mW
   Clock gates                      4, with 332 flops         3, with 262 flops
   SRAM banks                       0.246 mW                  0.087 mW
   ===============================  ========================  ===========================

The leaf buffers cost 1.40 uW a flop in the tile and 1.32 uW in the top.
The tile's leaf banks take 0.109 mW each. The box banks take 0.039 and 0.038 mW,
nearly all because their wrapper holds ``A_REN`` high outside writes
(0.99975 of the cycles), which the Liberty charges at every edge.

13.2 Measures
-------------

A group is gated only where the 1.3 RTL holds its value in every cycle
with the enable low (R41). The enable is the OR of every condition under
which the 1.3 RTL assigns the group, frame start, abort (``bld_start_q``),
credits and shifts included, and is never read off the workload's loads.
Data arrays are gated by entry on their write enables. Pointers, counts,
valid bits and state stay free, except in G6, whose block keeps the 1.3
holds of each state (R45). Elsewhere a gated register has no hold select,
and asynchronous resets stay where 1.3 has them. ``make lp-hold`` binds
each enable to the 1.3 RTL and requires the next value to equal the
present one at every edge with the enable low, over sign-off's bench runs
in two-state and four-state simulation and the abort bench. All 58 runs
pass.

Table 21 gives the measures. The saving is the registers' power and their
leaf buffers' times the share of cycles with the enable low, less 1.75 uW
a gate (the gates' share of the 1.3 tile's clock power).

.. table:: Table 21. Measures of release 1.4

   ========  ======================  ==================================  ======  ======  ====================================
   ID        Registers, gates        Enable                              1.3 mW  Saving  Cost
   ========  ======================  ==================================  ======  ======  ====================================
   G1        record buffer,          a record is pushed into the entry   2.222   2.87    the enable carries ``bld_start_q``
             8 x 60 flops            and no frame starts
   G2        stack frames,           the context takes a pick result in  3.527   4.53    none beyond the common cost
             32 gates, 768 flops     descent at the frame's level
   G3        bucket queue,           push 0 at the write pointer, or     0.781   1.02    none beyond the common cost
             8 x 23 flops            push 1 behind it
   G4        leaf write data,        a store word or a claim for the     0.575   0.68    the enable carries ``bld_start_q``
             2 x 48 flops            bank                                                through the store (+1.498 ns in 1.3)
   G5        bank read data,         the bank's read in the cycle        0.649   0.78    5 enable flops, and no select goes,
             2 x 27 and 2 x 50       before, or the first edge after                     since 1.3 loads these at every edge
             flops                   reset (R44)
   G6        build registers,        the store is not idle               1.205   1.37    the holds stay inside the gated
             1 x 253 flops                                                               block (R45), so no area is saved
   G7        result port,            a record leaves the record buffer   0.289   0.37    the 1.3 tile's worst path (+0.531 ns),
             1 x 60 flops                                                                which loses the fan-out to 60
                                                                                         selects (R47)
   T1        merge entries,          a result of the entry's tile at     8.915   11.38   ``entry_q/D`` from ``res_valid_q``
             32 x 60 flops           its write index                                     has +1.33 ns in 1.3
   T2        merge output,           the output register loads           0.291   0.35    the top's worst path (+0.760 ns from
             1 x 62 flops                                                                ``count_q``) loses its hold select
   T3        spare records,          a record is pushed into the entry   0.746   0.99    ``lb_data_q`` stays free (R46)
             3 x 64 flops
   T4        frontier buffer,        a word for the entry, and for       0.454   0.60    entry 0 keeps a select between a
             2 x 60 flops            entry 0 also a pop                                  new word and entry 1
   R20       labels,                 \-                                  0.103   0.10    the claim's bit mask covers bit 60
             72 flops removed                                                            alone (R48)
   Box read  ``A_REN`` of the two    a read is issued                    0.077   0.07    one gate on each bank's ``A_REN``
             box banks
   ========  ======================  ==================================  ======  ======  ====================================

With R20 a claim sets the claimed bit alone, the label field of a slot word
(Table 3) keeps the 0 that the store writes, and ``qry_label`` stays in the
tile's ports unread. The tile has 3,614 flops, the 3,681 of 1.3 less 72
label flops and with the 5 enable flops of G5.

Each gate costs its enable the earlier clock of section 13.3. In 1.3 every
enable path but G7's had at least +1.27 ns, and the slack grows where a
group's selects go. Enable hold gains, because the enable is launched by a
later clock than the gate's. A gate takes 30.8 um². The first synthesis of
the derivative's RTL puts 2,303 of the tile's 3,614 flops behind its 60
gates (63.7%) in 266,725 um² of own cells against 296,510 um² in 1.3
(10.0% less), and 2,556 of the top's 4,232 flops behind 41 gates (60.4%)
in 269,171 um² against 312,167 um² (13.8% less).

The groups that the 1.3 RTL loads at every edge stay free (Table 19),
because a gate on them would be open in every cycle or would change their
values in cycles without valid data. ``lb_data_q`` loads whenever
``lb_valid`` is low or ``lb_ready`` high, which is every cycle of the
workload, and its gate would put a port input on an enable (R46).

The sums give about 10.1 mW for the tile and 12.3 mW for the top's own
part. They take a gated branch's leaf buffers as switching only with its
gate open and leave the trunk and the gates' own buffers aside, so about
10 to 12 mW is expected for the tile and 12 to 15 mW for the top's own
part. Without T1 the top's own part would stay at about 23.7 mW.

13.3 Clock tree of the gated build
----------------------------------

The gated build keeps the plan of Table 8b. Placement leaves a gate near
its enable logic (the 1.3 context gates stood 140 to 215 um from the mean
place of their registers), so before the tree the flow moves every gate
that stands more than 25 um farther from that place than the register
nearest to it onto that register, and the legalizer gives it a site
beside it. Each gate drives one buffer, below which the tree builds leaf
clusters of at most 8 sinks. The builder balances the gated branches
against the free ones and copies no gate, so that the netlist keeps the
RTL's gates for the equivalence check. The tree stage stops where a gate
drives more than 8 pins or where the ``clk`` registers, gated and free,
spread over more than 0.10 ns in the tile or 0.25 ns in the top. The
top's tree is built to the tile's bound of 0.10 ns, which its 1.3 flow
left out. Sign-off reads 0.125 ns of skew on the 1.3 tile and 0.2465 ns on
the 1.3 top and sets no bar on it (R49).

An enable is timed by the gate's setup at the rising edge of the gate's own
clock, which is earlier than its registers' by the gate and the buffer
below it (R47). At the slow corner a ``buf_4`` takes 0.20 to 0.23 ns and
the gate 0.33 ns at 40 fF or 0.41 ns at 60 fF, about 0.55 to 0.6 ns in all,
and the gate's setup of 0.09 to 0.31 ns replaces the flop's 0.359 ns. The
enables of G1, G4 and G7 carry ``bld_start_q``. The four 1.3 gates landed
within 7 ps of the free registers' mean at every corner, and the gate
drifts about 26 ps from slow to fast against a ``buf_4``, small against
the 1.3 tile's hold slack of +0.109 ns.

The only integrated gate used is ``sg13g2_slgcp_1``, the kit's gate with a
test enable, at drive 1 as are all the kit's integrated gates.
``orc_clock_gate`` ties its test enable to ``scan_en``, so that every gate
is open in shift.

13.4 Results
------------

Table 22 gives the result of the recorded layouts (runs
orc_tile_lp-01-gated and orc_top_lp-01-gated) against release 1.3.

.. table:: Table 22. Power of the derivative

   ===========================  ==========  ==========  ==========
   Figure                       Goal        1.3         Derivative
   ===========================  ==========  ==========  ==========
   Tile                         18.5 mW     21.82 mW    10.70 mW
   Tile clock tree              \-          5.94 mW     3.71 mW
   Tile flops                   \-          15.22 mW    6.41 mW
   Block                        96.0 mW     112.96 mW   55.10 mW
   Top's own part               22.0 mW     25.70 mW    12.30 mW
   Tile setup, hold             \-          +0.531,     +0.525,
                                            +0.109 ns   +0.055 ns
   Top setup, hold              \-          +0.760,     +0.901,
                                            +0.133 ns   +0.111 ns
   ===========================  ==========  ==========  ==========

The measures saved close to their estimates: the gated groups fell from
9.25 to 0.49 mW in the tile and from 10.41 to 0.10 mW in the top. Both
levels meet every other target of the hand-off. The tile's benches catch
26 of 30 mutants (25 by the design's bench, which alone counts at a
release, run orc_tile_lp-03-low-corner and section 4.5 of the bench
README), and the top needs 7.25% of its
cell area in hold buffers, because its gated merge entries take their
clock after the free registers that feed them.

14 Status
=========

The RTL is frozen at commit ``7a4c68c``. The bench passed every run on it,
the mutant and coverage checks of the top passed (100% of lines and
branches after the listed exclusions), and the tile passed every layout,
timing, DRC, LVS and drop check of its whole sign-off run. After the
freeze an RTL change needs a reason from a report, a review or a failing
test, and its commit names that reason.

The tile is routed to GDS with its views (run orc_tile-06-route), and the
top is routed to GDS on those views (run orc_top-05-routed-tile). The
125 MHz grade of both levels is routed to GDS on the RTL of release 1.1
(runs orc_tile_125-01-layout and orc_top_125-01-layout), and its RTL is
that of 1.1 without change. Release 1.3 adds the spare modules of
section 12 to the routed 115 MHz build of both levels (run
orc_tile-spare-01-base) and makes ``bld_start`` a frame abort at the tile
by a metal-only change on them (run orc_tile-abort-01-metal-eco). Its
RTL change is ``eco/abort/rtl.patch``, applied to a copy, and ``rtl/``
stays as frozen. The low-power derivative of release 1.4 applies the
patches of ``lp/`` to the 1.3 copy and is laid out afresh in
``build/lp/`` (section 13). The open items of both levels are listed in
``signoff/pending``.
