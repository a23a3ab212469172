==========================================
Navarrete-ORC interface
==========================================

The octree radius-search clusterer is seen from outside through four
interfaces of ``orc_top``: the point stream (``pt_``), the label stream
(``lb_``), the register port (``rp_``) and the scan ports (``scan_``). The
search tile ``orc_tile`` is a hardened block of the top and has its own
interface, given in section 6 for integration and for the tile-level
checks. Coordinates are signed 16-bit integers throughout. Every number
that verification needs is given here once. This edition
describes release 1.3, whose search tile ends its open operations at
``bld_start`` (section 6.4). Where an earlier release behaved otherwise,
the text names that release.

1 Top-level ports
=================

Table 1 lists the ports of ``orc_top``. Every input is sampled on the
rising edge of its clock, and every output is driven from a register.

========================  =====  ========  ======  =============================================================
Port                      Dir    Width     Clock   Function
========================  =====  ========  ======  =============================================================
clk                       in     1         -       core clock, 115 MHz
rst_n                     in     1         -       core reset, active low, asynchronous
pt_valid                  in     1         clk     point stream valid
pt_ready                  out    1         clk     point stream ready
pt_data                   in     48        clk     point {z, y, x}, signed 16-bit each
pt_last                   in     1         clk     last point of the frame
lb_valid                  out    1         clk     label stream valid
lb_ready                  in     1         clk     label stream ready
lb_data                   out    64        clk     output record (section 3)
rp_clk                    in     1         -       register-port clock, 25 MHz
rp_rst_n                  in     1         -       register-port reset, active low
rp_req                    in     1         rp_clk  request, four-phase
rp_ack                    out    1         rp_clk  acknowledge, four-phase
rp_write                  in     1         rp_clk  1 for a write, 0 for a read
rp_addr                   in     6         rp_clk  register address
rp_wdata                  in     16        rp_clk  write data
rp_rdata                  out    16        rp_clk  read data of the last read, valid while rp_ack answers a read
scan_en                   in     1         -       scan shift enable
scan_mode                 in     1         -       test mode, bypasses reset synchronizers
scan_in                   in     20        -       scan chain inputs
scan_out                  out    20        -       scan chain outputs
========================  =====  ========  ======  =============================================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0.

In functional mode ``clk`` may run at any period from its rated one to
40 ns, and the reset minimum of section 5 holds over that range.
``rp_clk`` may stop while no request is open, and ``clk`` between
frames, where a request waits without ``rp_ack`` until ``clk`` runs
again.

2 Point stream
==============

A point is transferred in each cycle in which ``pt_valid`` and
``pt_ready`` are both high. Only the transfer cycle counts. While
``pt_ready`` is low, the source may lower ``pt_valid`` or change
``pt_data`` and ``pt_last``. ``pt_data`` holds x in bits 15:0, y in
bits 31:16 and z in bits 47:32. ``pt_last`` marks the last point of a
frame. A frame is every point from the first after reset or after the
previous frame's ``pt_last``, up to and including the next ``pt_last``.

The first 4,096 points of a frame are accepted into the tiles. Later
points of the same frame are accepted at the port, dropped, and
counted. A frame of one point (with ``pt_last`` on it) is legal. An
empty frame cannot be sent.

``pt_ready`` is low from the cycle after ``pt_last`` is accepted to the
cycle in which the end record of that frame is accepted on ``lb_``, and
rises in the cycle after that. The first point of the next frame can be
accepted then. ``pt_ready`` is also low while ``rst_n`` or its
synchronized release holds the core in reset, and it can be low in one
cycle of each frame, the third after the cycle in which its first point
is accepted.

A frame uses the values of RADIUS and MIN_POINTS at its first point. A
write to either whose ``rp_ack`` has risen before the first point of a
frame is accepted applies to that frame. A write whose ``rp_req`` rises
after the first point of a frame has been accepted applies to the next
frame. For a write whose handshake is under way when the first point is
accepted, the order is free, and it applies to one of the two.

3 Label stream
==============

A record is transferred in each cycle in which ``lb_valid`` and
``lb_ready`` are both high. ``lb_valid`` stays high, with
``lb_data`` unchanged, until the record is taken. ``lb_ready`` may
be low for any number of cycles in any phase, and the frame then waits.

3.1 Record formats
------------------

Bits 63:62 hold the record type. Table 2 gives the bit layout of each
record. Coordinates are the signed values of the point stream, and
unused bits are 0.

=========  ====  ===============================================================
Record     Type  Fields (bit range)
=========  ====  ===============================================================
Label      0     label 59:48, z 47:32, y 31:16, x 15:0
Box low    1     label 59:48, minimum z 47:32, minimum y 31:16, minimum x 15:0
Box high   2     point count 60:48, maximum z 47:32, maximum y 31:16,
                 maximum x 15:0
End        3     tile overflow flags 61:58 (bit 58 is tile 0), dropped points
                 57:47 (saturates at 2,047), dropped boxes 46:35, boxes 34:26,
                 clusters 25:13, points 12:0
=========  ====  ===============================================================

In the end record, points is the number of points accepted into the
tiles (at most 4,096), clusters is the number of labels given, boxes
is the number of box records pairs sent (at most 256), and dropped
boxes is the number of clusters of at least MIN_POINTS points that found
the box table full.

3.2 Record order
----------------

Labels are numbered from 0 in seed order, and every accepted point
receives exactly one label record. During clustering the label records
of one cluster leave before those of the next. Within a cluster the
order of the label records is free. After the last cluster the box
records follow in label order, box low before box high for each box,
and the end record comes last. A cluster has a box if it has at least
MIN_POINTS points and fewer than 256 boxes were written before it.

4 Register port
===============

4.1 Handshake
-------------

The port is a four-phase handshake on ``rp_clk``. The requester drives
``rp_write``, ``rp_addr`` and ``rp_wdata`` and raises ``rp_req``. The
core performs the access and ``rp_ack`` rises, with ``rp_rdata`` valid
for a read. The requester then lowers ``rp_req``, and ``rp_ack`` falls.
Once high, ``rp_ack`` stays high until ``rp_req`` is low, also across a
core reset, and only a register-port reset takes it low earlier.
``rp_write``, ``rp_addr`` and ``rp_wdata`` must stay unchanged while
``rp_req`` is high, and a new request may start once ``rp_ack`` is low.
With ``clk`` at its rated period, ``rp_ack`` rises on the fourth
``rp_clk`` edge after ``rp_req`` rises, or the fifth if a synchronizer
resolves late, and falls on the first edge after ``rp_req`` falls. A
request that waits for ``rp_ack`` when ``rst_n`` rises, or rises before
the second ``rp_clk`` edge after it, gets ``rp_ack`` on the sixth
``rp_clk`` edge after ``rst_n`` rises, or the seventh if a synchronizer
resolves late. A request that is high when ``rp_rst_n`` rises, or
rises within two ``rp_clk`` cycles after, gets ``rp_ack`` by the ninth
edge after the release, with the core running.

4.2 Register map
----------------

Table 3 lists the registers. A read of an address not in the table
returns 0, and a write to it, or to a read-only register, is ignored.
Bits above the width read as 0 and are ignored on a write.

=======  =============  ======  =====  ========  ==============================================
Address  Name           Access  Width  Reset     Function
=======  =============  ======  =====  ========  ==============================================
0x00     ID             RO      16     0x4F52    design identifier
0x01     RADIUS         RW      9      0x040     search radius in coordinate units, 0 to 511
0x02     MIN_POINTS     RW      13     0x0004    smallest cluster that gets a box (0 acts as 1)
0x03     STATUS         RO      10     0x000     phase 2:0, overflow flags 7:4 (bit 4 is
                                                 tile 0), points dropped 8, boxes
                                                 dropped 9
0x04     FRAMES         RO      16     0x0000    frames completed, wraps
0x05     LAST_POINTS    RO      13     0x0000    points of the last frame
0x06     LAST_CLUSTERS  RO      13     0x0000    clusters of the last frame
0x07     LAST_BOXES     RO      9      0x000     boxes of the last frame
0x08     LAST_DROPPED   RO      13     0x0000    points dropped in the last frame, saturates
0x09     LAST_BOXDROP   RO      12     0x000     boxes dropped in the last frame
0x0A     CYCLES_LO      RO      16     0x0000    cycles of the last frame, bits 15:0
0x0B     CYCLES_HI      RO      16     0x0000    cycles of the last frame, bits 31:16
0x0C     SCRATCH        RW      16     0x0000    read and write, no function
=======  =============  ======  =====  ========  ==============================================

The phase field reads 0 when idle, 1 in load, 2 in build, 3 in
clustering and 4 in output. A read returns STATUS as the core holds it
in the ``clk`` cycle in which it performs the read. The load phase shows
within 8 cycles of the first point, the build phase within 8 cycles of
``pt_last``, the clustering phase by the first label record and the
output phase by the first box or end record. A flag shows within 8
cycles of the point that sets it, and the flags of a new frame replace
those of the last within 8 cycles of its first point. The output phase
and the boxes-dropped flag can show while up to 8 label records of the
frame still wait for ``lb_``. The overflow and dropped flags belong to
the frame in progress, or to the last frame when idle. A read whose
``rp_req`` rises after the end record of a frame has been accepted
returns the last-frame registers and FRAMES of that frame. The cycle count of a frame runs from the cycle its first point is
accepted to the cycle its end record is accepted, both counted.

5 Resets
========

``rst_n`` resets the core of the top and of every tile. ``rp_rst_n``
resets the register-port front end. Each is asserted asynchronously and
released through a two-flop synchronizer on its own clock. Each must be
held low for at least 4 ``rp_clk`` cycles (160 ns), which lets the
request and acknowledge synchronizers of both directions settle before
the release (section 6 of the specification derives it).

A core reset alone returns the registers of the core to their reset
values, empties the tiles, drops the frame in progress and its output
records, and holds ``pt_ready`` and ``lb_valid`` low. The register port
keeps running; a request waits without acknowledge until the core
leaves reset, and section 4.1 gives when it is then answered. A
register-port reset alone holds ``rp_ack`` low and ignores ``rp_req``,
while the core keeps running with its registers.

The held address, write data, write flag and read data of the
crossing are cleared by neither reset. An access whose ``rp_ack`` has
been seen high at the port before a reset completes with the values
from before that reset. For an access without ``rp_ack`` seen high when
``rst_n`` falls, the order is free: the access may take effect before
the reset, after it, or both, and a read may return either value.

6 Search tile
=============

``orc_tile`` is instantiated four times, with no parameter override.
Each of its ports is registered inside the tile, from a flop to the pin
and from the pin to a flop. The top registers its side of every tile
port too, so a top wire between them has most of a cycle. ``bld_valid``,
``qry_valid``, ``qry_owner`` and ``res_credit`` have a register for each
tile. ``bld_start``, ``bld_point``, the other ``qry_`` fields and the
``cfg_`` fields each come from one register that drives all four tiles.
Table 4 lists the ports.

==================  =====  =====  ================================================
Port                Dir    Width  Function
==================  =====  =====  ================================================
clk, rst_n          in     1      core clock and reset (synchronized in the tile)
bld_start           in     1      one-cycle pulse, clears the tile for a new frame
bld_valid           in     1      one point to store in the next free slot
bld_point           in     48     Morton code of the point
qry_valid           in     1      one operation on qry_op
qry_op              in     2      0 query, 1 build, 2 seed, 3 sweep
qry_point           in     48     Morton code of the query centre
qry_label           in     12     label of the query or of the seed
qry_owner           in     1      this tile holds the query centre
qry_slot            in     10     slot of the query centre in its owner
res_valid           out    1      one result record
res_kind            out    2      0 point, 1 seed, 2 no seed, 3 done
res_point           out    48     Morton code of the point
res_slot            out    10     slot of the point
res_credit          in     1      one result buffer entry freed at the top
cfg_radius          in     9      radius r
cfg_radius_sq       in     18     r squared
sts_count           out    11     points stored
sts_full            out    1      all 1,024 slots hold a point
sts_build_done      out    1      the octree of the frame is built
scan_en, scan_mode  in     1      scan controls
scan_in             in     4      scan chain inputs
scan_out            out    4      scan chain outputs
==================  =====  =====  ================================================

6.1 Point code
--------------

The code coordinates of a point are its signed coordinates with the
sign bit inverted (``u = x ^ 0x8000``), so that they run from 0 to 65,535.
The Morton code interleaves them: bit 3i holds ux[i], bit 3i+1 uy[i]
and bit 3i+2 uz[i]. At octree level L (0 is the root) the child index of
a point is Morton bits 3(15-L)+2 to 3(15-L).

6.2 Flow control
----------------

The top sends at most ``QUERY_CONTEXTS`` queries to a tile that it has
not seen done records for, so a query always finds a free context. A
query that finds none is dropped, and an assertion in the tile flags it.
Build, seed and sweep operations are sent only when no query is in
flight at that tile, and a seed or sweep only after ``sts_build_done``.
A seed is sent only after the seed or no-seed record of the seed before
it, and a sweep only after the done record of the sweep before it. A seed
may follow a seed record at once, in the cycle after the record is taken.
``bld_start`` is sent only while the tile has no operation open, that is
after the done record of every query and sweep and the record of every
seed sent to it. Section 6.4 gives the outcome of a ``bld_start`` that
breaks this rule.

In release 1.0, a tile also needed a completed query between two seed
operations. A seed sent straight after a seed record could meet the
scanner still draining the earlier search and be answered with a false
no-seed record. Release 1.1 removes that rule. When a seed search claims
its slot, the seed and no-seed tokens still behind it in the scanner are
dropped, so the next seed starts on an empty pipeline. The top's
sequencer still sends a query between two seeds, as every seed is
expanded by a query to its owner tile before the next seed is asked for.

A tile sends a result record only while it holds a credit. It holds
``RESULT_DEPTH`` credits after a reset, spends one for each record and
gains one for each ``res_credit`` pulse in any cycle, that of
``bld_start`` included. ``bld_start`` leaves the count as it is, so the
top returns a credit for every record it has taken, also for the
records of an aborted operation (section 6.4). A top that sends
``bld_start`` with no operation open and every credit returned by that
cycle finds the tile with ``RESULT_DEPTH`` credits in the new frame, as
before. Release 1.1 and earlier loaded ``RESULT_DEPTH`` credits at
``bld_start`` and ignored a ``res_credit`` pulse in its cycle.

6.3 Operations
--------------

- **Store.** Each ``bld_valid`` writes one point into the next slot,
  from slot 0 at the start of a frame, with label 0 and both flags
  clear, and ``sts_count`` follows the number stored. A ``bld_valid`` in
  the cycle of ``bld_start`` stores its point in slot 0 of the new
  frame. The top sends at most 1,024 points a frame. Once 1,024 points
  are stored, ``sts_full`` is high and further points are ignored.
- **Build.** The tile builds its octree (section 7) and raises
  ``sts_build_done``.
- **Seed.** The tile advances its seed pointer over claimed slots. At
  the first unclaimed slot it claims the point with ``qry_label`` and
  returns it as a seed record. With no unclaimed slot left it returns
  a no-seed record.
- **Sweep.** The tile returns every point that is claimed and not
  expanded as a point record, in slot order, then one done record.
- **Query.** If ``qry_owner`` is set, the tile sets the expanded flag of
  the point in ``qry_slot``. The tile then searches the box of
  section 8, claims every unclaimed point within the radius with
  ``qry_label``, returns each as a point record and ends with one done
  record. When two queries test the same point, exactly one claims it.

In the low-power derivative of release 1.4 (``orc_tile_lp``), a seed or
query claim writes the claimed bit alone and the tile ignores
``qry_label``. The label field of every slot then stays 0.

A point or seed record carries the Morton code and slot of its point. A
done or no-seed record carries 0 in ``res_point`` and ``res_slot``.

6.4 Frame abort
---------------

From release 1.3, ``bld_start`` ends every operation open at the tile,
so that a top can drop a frame with a seed, sweep or query open at any
stage. The tile registers ``bld_start`` and clears the state of its open
operations at the edge that ends the cycle after it: the query contexts,
the node reads of the descent, the bucket queue, the scanner pipeline,
the sweep, the seed search and the record buffer. No record is taken
from the record buffer in that cycle, so ``res_valid`` is low two cycles
after ``bld_start``. Table 5 gives the outcome at the ports with
``bld_start`` high in cycle T.

=========  ==================================================================
Cycle      Ports
=========  ==================================================================
T          ``bld_start`` is high. A point with ``bld_valid`` is stored in
           slot 0 of the new frame. An operation on ``qry_valid`` is
           dropped, and a query then needs no free context.
           ``res_valid`` may carry a record of the aborted operation, and
           a ``res_credit`` pulse is counted.
T+1        ``res_valid`` may carry one more record of the aborted
           operation. Points of the new frame may continue, and its
           build may follow them.
T+2        ``res_valid`` is low.
T+3 on     ``sts_count``, ``sts_full`` and ``sts_build_done`` describe the
           new frame (``sts_build_done`` stays high up to T+2 if the frame
           before was built). ``res_valid`` stays low until an operation of
           the new frame returns a record.
=========  ==================================================================

Every record at ``res_valid`` up to cycle T+1 belongs to the aborted
frame, and every later record to the new one. The aborted operation may
have returned part of its records, and its done, seed or no-seed record
is sent only if it left by T+1. Records still in the record buffer are
dropped and need no credit. Records that left the tile keep their
credit. The top returns one for each record whose credit is still owed,
in T or later, and until it does, the tile has fewer than
``RESULT_DEPTH`` credits for the new frame. Claims and expanded flags
that the aborted operation had not yet written never reach the points of
the new frame, which are stored with label 0 and both flags clear.

A build open at ``bld_start`` ends as well. Its slot access in cycle
T+1 would displace the write of slot 0, so slot 0 of the new frame would
keep a point of the old one, and the new point could be written into the
build's slot instead. ``bld_valid`` must therefore be low in cycle T
while a build is open, and an assertion in the tile flags a point sent
then in simulation. The first point may follow in T+1. Operations of the
new frame follow the rules of section 6.2, and the top waits for
``sts_build_done`` after the build of the new frame before its first
seed, sweep or query.

``orc_top`` keeps the rule of section 6.2 and sends ``bld_start`` only
with no operation open, so in its use the tile behaves exactly as in
release 1.1. In release 1.1 and earlier, ``bld_start`` cleared only the
store, the seed search and the record buffer, and an open sweep or query
ran on into the new frame.

7 Octree build
==============

The leaf banks hold 1,024 slots, slot i in bank i[0] at address i[9:1].
A slot word holds the Morton code in bits 47:0, the label in 59:48, the
claimed flag in bit 60 and the expanded flag in bit 61. In the
low-power derivative claims leave bits 59:48 alone, so they keep the 0 of
the store.

The node banks hold 1,024 entries, entry i in bank i[0] at address
i[9:1]. An internal node word holds the occupancy mask in bits 7:0 and
the entry of its first child in bits 17:8, with bit 31 clear. A leaf
word holds the first slot of its bucket in bits 9:0 and its point count
in bits 20:10, with bit 31 set.

The build starts with entry 0, the root, covering slots 0 to n-1 at
level 0, and takes the entries in index order. A node of level L over
slots lo to hi-1 becomes a leaf if it holds at most ``BUCKET`` (8) points or
if L is 16. Otherwise its child counts are taken, and if its k non-empty
children do not fit behind the last entry written, the node becomes a
leaf too. Otherwise the slots are permuted so that each child's points
form one range in child order, the children are written as entries
next_free to next_free+k-1 in child order, and the node becomes
internal. The permutation is exactly the following, so that the slot
order after the build is fixed::

    start[c] = lo + count[0] + ... + count[c-1]; next[c] = start[c]
    for c in 0 .. 7:
        while next[c] < start[c] + count[c]:
            p = slot[next[c]]
            while child(p) != c:
                d = child(p)
                q = slot[next[d]]; slot[next[d]] = p; next[d] += 1
                p = q
            slot[next[c]] = p; next[c] += 1

8 Query box and distance
========================

The query box is the centre's code coordinates minus and plus the
radius on each axis, formed with one extra bit and clamped to 0 and
65,535. The top sends a query to the home tile of every coarse cell
(code bits 15:10 of each axis) that the box touches, and to every tile
that the spill map records for those home tiles. A point p is within
the radius of centre c when
(ux_p-ux_c)^2 + (uy_p-uy_c)^2 + (uz_p-uz_c)^2 <= r^2, computed exactly.

The home tile of a point is
``fold(cx) ^ swap(fold(cy)) ^ fold(cz)``, where cx, cy and cz are the
coarse cell coordinates, ``fold(v) = v[1:0] ^ v[3:2] ^ v[5:4]`` and
``swap`` exchanges the two bits. A point whose home tile holds 1,024
points goes to the tile with the fewest points (the lowest index among
equals), the overflow flag of its home tile is set, and the spill map
entry (home, receiving tile) is set.
