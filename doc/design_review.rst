==========================================
Navarrete-ORC design review
==========================================

The plan was reviewed in three independent passes before any design
work, each given only the requirements and the plan. The passes covered
ordinary operation, limits, errors and mode changes, and the budgets.
Concrete cases were worked through the plan and the kit's SRAM and cell
data by hand, and nothing was run. Each finding was fixed in the plan
before the specification was written. R13 to R15 came from a second
review of the fixed plan. Work that later changes the architecture is
reviewed in the same way.

1 Findings
==========

Table 1 lists the findings with the failing case, the severity, the fix
and the test or run that covers it. Bench runs are named by their
arguments to the testbench, as the design description lists them.

.. list-table:: Table 1. Findings of the plan review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The reference frame has about 440 clusters, and a sweep of 512
       cycles at each close adds about 225,000 cycles, which brings the
       frame to about 390,000 cycles against 300,000.
     - high
     - A cluster closes on an empty frontier with no query in flight,
       and a sweep runs only after a dropped push. Seeds come from a
       rising pointer in each tile.
     - ``+test=workload +case=workload`` at 2 query contexts, the query
       context check at 2, 4 and 6, ``+test=directed
       +cases=big_cluster,overflow_tile``, ``+test=directed
       +cases=sweep_tails,node_limit`` and ``+test=directed
       +cases=box_edges,late_entries,sweep_expanded``
   * - R2
     - A full frame almost always overflows a tile, and the old rule
       then sent every query of the frame to all four tiles.
     - medium
     - A 4x4 spill map adds only the receiving tiles to the mask of a
       query. A full frame normally sets an overflow flag and loses no
       point.
     - ``+test=directed +cases=big_cluster,overflow_tile`` and
       ``+test=workload +case=workload``
   * - R3
     - A tile received only the centre and r², but its overlap test
       needs the box of the centre plus and minus r.
     - medium
     - ``cfg_`` carries r and r², and each tile forms the same clamped
       box as the top.
     - every clustering run, and ``+test=directed
       +cases=faces_r0,faces_r511,dup_points,one_point,dropped_points``
   * - R4
     - With two boxed clusters, the box records of cluster 0 leave after
       the label records of cluster 1, against the stated rule that the
       records of a cluster leave together.
     - medium
     - Label records leave cluster by cluster, then the box records in
       label order, then the end record.
     - every bench run, and ``+test=directed
       +cases=two_boxes,box_limit_256,box_limit_257``
   * - R5
     - With one node read a cycle taken in turn, six contexts get one
       read each every 6 cycles without any bank conflict, which breaks
       the 4-cycle level.
     - medium
     - Each node bank has its own read port and overlap-and-pick unit, a
       context issues to the bank of its next entry, and a conflict is
       served round-robin.
     - an assertion in the context that a context without a bank
       conflict completes each level within 4 cycles, in every clustering
       run
   * - R6
     - The seed was pushed unclaimed, so its own query found it within
       the radius and pushed it again.
     - medium
     - The tile claims the seed with its label when it returns it.
     - every bench run (one label record for each point)
   * - R7
     - With MIN_POINTS at 1 the reference frame gives about 440 boxes
       for 256 entries, and box 256 overwrote entry 0 or was lost
       without a trace in the end record.
     - high
     - Boxes beyond the 256th are dropped, counted and flagged in the
       end record.
     - ``+test=directed +cases=two_boxes,box_limit_256,box_limit_257``
       and ``+test=registers
       +cases=faces_r511,faces_r0,box_limit_257,overflow_tile,dropped_points
       +seed=6``
   * - R8
     - Points at x = 32,767 and 32,760 with radius 20 give an upper
       bound that wraps to 0x0013. No child overlaps, and the two points
       become two clusters.
     - high
     - The box is formed with one extra bit and clamped to 0 and 65,535
       on each axis before the tile mask and the overlap test.
     - ``+test=directed
       +cases=faces_r0,faces_r511,dup_points,one_point,dropped_points`` and
       ``+test=backpressure +cases=overflow_tile,faces_r511 +seed=2``
   * - R9
     - ``rp_rst_n`` falls in the cycle the core writes from the held
       address and data, and the core writes a mix of old and cleared
       bits. In the mirror case a core reset clears the read data while
       the acknowledge is crossing, and ``rp_ack`` rises with wrong data.
     - high
     - The held address, write data, write flag and read data are
       cleared by neither reset, and the core copies the request in the
       cycle its synchronized request rises (see also R15).
     - ``+test=reset_transfer +seed=5 +verilator+rand+reset+2`` (each
       reset alone and both together in each cycle of a register
       transfer, then the next access), with ``+test=reset_core
       +cases=two_boxes,overflow_tile +seed=3`` and ``+test=reset_port
       +cases=overflow_tile +seed=4``
   * - R10
     - The south edge carried 119 signals against about 111 vertical
       tracks on Metal2, Metal4 and TopMetal1 in the 25 um channel,
       because the tiles block every layer to TopMetal1 and TopMetal2
       carries the power of the top.
     - high
     - The register port data is 16 bits wide, and the scan pins stand
       at the band ends of the west and east edges, which leaves 45
       south signals.
     - the floorplan check of the top (pin sides, channel width), and
       the global route of the top without overflow in the channel
   * - R11
     - About 4,000 scan flops a tile at 63.5 um² and 13,000 other cells
       at about 10 um² need about 384,000 um² against 323,000 um²
       planned at 19 um² a cell, and utilization started near 56%
       overall and 62% in the tile rows.
     - medium
     - The outline is derived from 63.5 um² a flop and about 10 um² for
       other cells. The core of about 3,480 x 2,320 um has tile rows of
       about 940 um and a band of about 440 um, each near 52%.
     - the floorplan checks of the tile and the top (utilization), and
       the outline goal added at RTL freeze
   * - R12
     - A band stage of ``buf_4`` and 300 um of Metal3 loses 8.3 ps to
       the capacitance change against a planned margin of 1.45 ps, and
       replacing ``o21ai_1`` costs about 70 ps a cell, about 1.3 ns on a
       carry chain of 18.
     - medium
     - The arithmetic stages keep at least 15% of the period as slack. A
       what-if timing run before the first layout is frozen lists the
       paths that the ECO must mend.
     - the sign-off runs of the ECO at both levels (records
       orc_tile-eco-01-kit-update and orc_top-eco-01-kit-update). The
       what-if timing run was not made before the layout was frozen, and
       the ECO's own replacement and repair stages listed the paths
       instead.
   * - R13
     - A sweep starts with the frontier empty and no query in flight, so
       the close condition holds again in the next cycle. The cluster
       closes before the sweep returns its points, which are then
       expanded under the next label.
     - high
     - Each tile ends its sweep with a done record. The drop flag is
       cleared when the sweep starts, and the frontier is not popped,
       nor the cluster closed, until all four done records have arrived.
     - ``+test=directed +cases=big_cluster,overflow_tile``,
       ``+test=directed +cases=sweep_tails,node_limit`` and
       ``+test=backpressure +cases=big_cluster,two_boxes +seed=1``
   * - R14
     - A claim of slot 12 is decided in cycle 5 and written in cycle 6.
       A second read of slot 12, issued in cycle 4, shows it unclaimed
       and reaches the claim stage in cycle 9, when the first claim is
       no longer in flight. The point is claimed twice and gets two
       label records.
     - high
     - The claim stage compares each point with every claim decided
       since its own read was issued, including claims already written.
     - every clustering run (one label record for each point), and
       ``+test=directed +cases=big_cluster,overflow_tile``
   * - R15
     - The core answers a write and ``rst_n`` falls while the
       acknowledge is still crossing to ``rp_clk``. The front end keeps
       the request, and the core performs the write again after the
       reset, against the promise that an answered access completes once
       with the values from before the reset.
     - medium
     - The promise is replaced. An access whose ``rp_ack`` was seen high
       at the port before ``rst_n`` falls completes with the values from
       before the reset. For any other access the order is free (before
       the reset, after it or both), and a read may return either value.
     - ``+test=reset_transfer +seed=5 +verilator+rand+reset+2``

2 Findings on the built design
==============================

R16 to R20 came from a review of the repository after both builds had
passed sign-off. Table 2 lists them in the same form as Table 1. The
clean-clone run is record signoff-03-one-commit.

.. list-table:: Table 2. Findings on the built design
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The top's flow extracts one nominal SPEF and repairs and reports
       both corners on it. Its worst setup path reads 0.22 ns better
       than sign-off's extraction, which applies the kit's spread and the
       capacitance scale.
     - medium
     - The top extracts each corner with the rules that sign-off uses,
       writes one SPEF a corner, and repairs and reports on them in a
       routed repair stage ahead of the fill.
     - run orc_top-07-corner-extraction, and the top's sign-off in
       signoff-03-one-commit
   * - R17
     - Flat timing, the targets, the scan shift and the four-state check
       run on the frozen netlists only, while the ECO build is the one
       handed over. A fault that the ECO brings into a netlist that
       sign-off does not simulate would pass.
     - medium
     - ``make signoff`` runs all four on the ECO netlists and parasitics
       too, and its prerequisites rebuild the frozen databases and then
       the ECO from the committed scripts.
     - signoff-03-one-commit
   * - R18
     - Sign-off's frozen check keeps ports, pins, pin order and outline,
       but nothing compares the 20 SRAMs and four tile instances of the
       ECO layout with the frozen one. A macro moved or turned by the ECO
       would pass.
     - medium
     - An own check compares each macro's master, location, orientation
       and status in the frozen and the ECO DEF of each level. It is run
       by ``make signoff``, and CI runs it on generated DEF pairs, where
       it fails on a moved and on a turned macro.
     - signoff-03-one-commit, and the macro check's sample pairs in CI
   * - R19
     - A tile answers a seed sent straight after a seed record with a
       false no-seed record. Only interface section 6.2 holds the rule
       that forbids it, so a change to the sequencer that broke it would
       pass every run whose frame happens not to meet the case.
     - high
     - A port monitor at every tile checks the rule in every run of the
       top-level testbench. In the tile's sign-off runs, on the RTL and on
       the tile's netlists, the bench reads a generated copy of the top
       with a monitor beside each tile. At the top, where sign-off's bench
       may not reach inside the design, the own check ``make tile-ports``
       binds the monitor into every tile on the RTL and on the top's
       netlists. A sequencer that sends the next seed without a query fails
       11 of the 12 runs with the monitors. The tile was unchanged for
       release 1.0, in which the tile-bench run
       ``+test=seeds_back_to_back`` that shows the false record was a
       listed miss. Release 1.1 removes the cause in the tile (R21).
     - the tile's bench, coverage, mutant and gatesim checks and the own
       check ``tile-ports`` in signoff-03-one-commit, and tb/README.rst
       section 3
   * - R20
     - The label field of a slot is written by every claim and never
       read. Mutants that corrupt it survive (tile survivors 21 and 102).
     - low
     - Settled in the low-power derivative of release 1.4 by R48, whose
       claim write no longer drives the field. The builds of releases 1.0
       to 1.3 keep it, at 12 bits a slot word, and the top takes every
       label from its own records.
     - sign-off's mutant draw of ``orc_tile_lp``, and for 1.0 to 1.3
       tb/README.rst


3 Review of the seed fix
========================

Release 1.1 fixes R19 in the tile by a functional ECO. Before any netlist
work, the fix was reviewed once, independently, with only section 6 of
*Navarrete-ORC interface* and the patch to ``orc_tile_scan.sv`` as
input. Concrete sequences were worked cycle by cycle through the patched
file and then run in a scratch simulation of that file alone, with its
bank, credits and the lines the patch does not show modelled from the
file's own comments. Eighteen runs of six scenarios gave 30,285 seed and
10,574 no-seed records with no error on the patched file. The file of
release 1.0 gave false no-seed or wrong-slot records in every
back-to-back, reset and full-tile run of the same bench. Table 3 lists
what the review showed, in the form of Table 1. Points the review could
not settle from its two inputs were then read in the full RTL, and the
table gives the result.

.. list-table:: Table 3. Findings of the review of the seed fix
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - A seed sent in the cycle after a seed record, with the hit at the
       last slot or at slots count-1 to count-6, so that the no-seed token
       of the earlier search is 0 to 6 stages behind the hit. In release
       1.0 that token reaches the claim stage after the new seed has set
       the search active and returns a false no-seed record (R19).
     - high
     - Release 1.1: at the hit, the seed and no-seed tokens behind it,
       from issue to stage 5, are dropped. The review found the answer
       right for a hit at every slot from the first to the last, a seed
       after a no-seed record, a seed on a drained pipeline, a core reset
       at every stage, a seed in the first cycle after reset, a sweep
       sent in the hit cycle and tiles of 0, 1 and 1,024 points. Query,
       sweep and done tokens are never dropped.
     - tile-bench run ``+test=seeds_back_to_back`` in the sign-off of
       ``orc_tile_eco_seed`` (RTL and netlists), and ``make seed-bench``,
       in which the routed tile of release 1.0 fails it
   * - R22
     - A dropped token must give back its place in the record buffer. If
       the scanner counted tokens in flight in a counter of its own, each
       drop would leak a place and the scanner would at last stop issuing.
     - medium
     - None needed. The full RTL counts the room from the pipeline valid
       bits (``in_pipe`` sums ``tv_q``), so a dropped token frees its
       place in the same cycle. A dropped token's bank read leaves no
       state in ``orc_tile_arb``, which registers every read word
       whether or not a token uses it.
     - ``+test=seeds_back_to_back``, which sends seeds back to back until
       the tile is exhausted under the bench's watchdog
   * - R23
     - ``bld_start`` during a sweep: ``sw_act_q`` and the pipeline valid
       bits are not cleared, so the sweep goes on into the new frame,
       returns points of the old search and, once ``count`` falls below
       its pointer, runs on to slot 2,047 and sends an unasked done record
       about 2,000 cycles later. A seed hit in the cycle of ``bld_start``
       likewise lands its claim in the new frame. Both were in release
       1.0 and the patch does not change them.
     - low
     - The top sends ``bld_start`` only after the end record of a frame,
       when no tile has an operation open. Interface section 6.2 now
       states that rule, and the RTL is not changed for it in this ECO.
     - the port monitor, which fails a run in which ``bld_start`` meets
       an open seed, sweep or query (tb/README.rst)
   * - R24
     - A seed sent in the hit cycle itself. The new search starts from
       the seed pointer of before the hit and reads the hit slot again,
       which is now claimed, so the answer is right but takes one slot
       longer.
     - low
     - None. Interface section 6.2 sends a seed only after the record of
       the seed before it, which leaves the tile at the earliest one
       cycle after the hit.
     - the port monitor's rule on seeds sent before the record
   * - R25
     - The drop is keyed on bit 2 of the token kind, which only
       ``TK_SEED`` and ``TK_NOSEED`` have. A new token kind with that bit
       set would be dropped at every seed hit without any sign.
     - low
     - The comment beside ``sd_drop`` states the encoding that it relies
       on. A change of ``tkind_t`` must revisit it.
     - review only

4 Review of the 125 MHz grade
=============================

The plan of the grade was read once against its budgets, with the
sign-off reports of release 1.1 and the kit's Liberty files. It found
125 MHz within reach: the SRAM read sets a floor near 7.47 ns in the tile
and 7.65 to 7.75 ns at the frontier banks, and the point stream one near
7.33 ns. Table 4 lists its three findings with the run that covers each.
R29 to R32 came from the grade's own runs and follow them.

.. list-table:: Table 4. Findings of the grade review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - A 52% start and the 1.1 outline cannot both hold on the updated
       kit. The 1.1 tile netlist fills 52.6% of the tile core and holds
       53,061 um² of banned cells, whose cheapest legal replacements add
       about 49,000 um² a tile, so a fresh tile would start near 55.7% and
       the top near 55.4%.
     - high
     - The grade keeps the 1.1 outline, taken from the 1.1 floorplan, and
       starts at the density that results (specification section 8.2).
       The cell area of each level is bounded at that of the kit-update
       build. Measured at the first floorplans, the grade starts at 53.5%
       in the tile and 53.2% over the top's core, since a fresh synthesis
       maps straight to legal cells.
     - the grade's targets (``make checks-grade``) at the first
       floorplans, the ``frozen`` check of ``orc_tile_125`` and
       ``orc_top_125`` against the 1.1 layouts, and their
       ``cell_area_um2`` goals
   * - R27
     - The tile-port budget copied as 6.96 ns leaves the tile 1.04 ns at
       8.00 ns, and the worst port paths of the kit-update tile need
       1.089 ns (``qry_point[11]``) and 1.156 ns (``bld_point[35]``).
     - medium
     - The tile's constraints and its sign-off configuration give the
       outside 80% of the period as a share (6.40 ns), so the tile keeps
       1.60 ns (specification section 9).
     - sign-off of ``orc_tile_125`` and the grade's flat timing at
       8.00 ns
   * - R28
     - An SRAM read budget of 8.00 - 0.26 - 6.86 x 1.05 = 0.54 ns leaves
       out the setup of the capture flop (about 0.33 ns for a scan flop
       at slow) and the derate of the clock, and 6.86 ns is the table's
       corner at a 0.595 ns clock slew.
     - low
     - The budget counts the clock-to-data at the planned clock-pin
       transition of 0.40 ns with the 5% derate, the capture setup and 5%
       on both clock branches (specification section 9), and the
       constraints bound the clock-pin transition at 0.40 ns.
     - the slack by path group in run grade125-01-budget
   * - R29
     - The grade's reset tree, built before the clock tree, was sized down
       and chained again by the later repairs of the flow: 41 of its 527
       buffers were removed and the rest made ``buf_1``, which would have
       undone the plan.
     - medium
     - The tree's cells and nets are held as built, and the flow's
       reports count its cells and levels after routing.
     - the reset tree reports of runs orc_tile_125-01-layout and
       orc_top_125-01-layout (460 ``buf_2``, 66 ``buf_8``, one
       ``buf_16`` in the tile after routing)
   * - R30
     - A scan chain that ends on a flop which also drives an output port
       leaves the chain's ``scan_out`` on a net shared with that port's
       buffer, so the port meets logic without a buffer of its own. The
       grade's placement ends chain 1 so.
     - low
     - Every output whose net is not a buffer's alone gets a buffer of
       its own beside the pin, held as built.
     - the ``electrical`` check of ``orc_tile_125``
   * - R31
     - Sign-off's netlist runs of ``+test=reset_transfer`` fail at
       8.00 ns in test mode, where the reset of the flops comes through
       the scan-mode mux from ``rst_n``: the tool's netlist model takes
       that reset at the next clock edge. The 1.1 netlists fail the same
       run at most periods other than 8.70 ns, so 1.1 passed by the phase
       of its clock.
     - medium
     - No design change. The item stands in ``signoff/pending`` as a
       tool row, and the four-state simulator with the kit's cell models
       runs the test on the grade's netlists.
     - ``make gate-reset-125`` (pass) and ``make gate-reset-cases`` (fails
       on a netlist with the test-mode reset tied off)
   * - R32
     - The merge logic of the top stands both above and below the
       frontier banks, so the worst register path of the grade's top still
       crosses the banks on one wire (159 fF behind a ``buf_1``), and a
       faster grade would meet it first among the top's own paths.
     - low
     - None for this grade, which meets with +0.940 ns. A faster grade
       places the merge in the gap between the banks.
     - the path groups of run grade125-01-budget

5 Review of release 1.3
=======================

The plan of release 1.3 adds spare cells to the signed-off 115 MHz build
by an all-layer ECO and then makes ``bld_start`` abort a tile's open
operations by a metal-only ECO on those spares. It was read once against
the tile's interface, the scanner pipeline, the seed ECO's run record,
the sign-off command's description of frozen layouts and the kit's
Liberty files. Nothing was run. Table 5 lists its five findings, each
fixed in the plan before any work, with the run that covers it.

.. list-table:: Table 5. Findings of the release 1.3 plan review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - The abort changes only the tile, so the final DEF of the abort
       top is that of the spare top byte for byte. A frozen start that
       is the final layout itself cannot be compared, and a netlist start
       cannot show pins, pin order or outline. The seed ECO met the same
       case.
     - high
     - The abort top starts at the spare top's netlist and keeps ports,
       netlist, logic and clock tree, as the seed top does. Its ECO step
       lists the changed instances against the spare top's DEF, which
       must be none.
     - sign-off of ``orc_top_eco_abort`` and ``make abort-top``
   * - R34
     - The abort gates the next state of about 38 register bits in the
       scanner, the contexts and the descent, some of them on the
       tile's closest paths. At the slow corner with the updated
       capacitance a spare 150 um away costs about 0.47 ns and one
       250 um away about 0.65 ns, and a pitch taken from 1 to 2% of the
       cell area (125 to 177 um) leaves the farthest registers out of
       reach.
     - high
     - The pitch is derived from the slack of the tightest register
       groups, so that a module lies within 100 um of every register of
       those groups, and the area share follows from that pitch
       (specification section 12.2). The spares are placed by that rule
       alone, not by the known fix.
     - the spare check's largest distance against the bound (``make
       checks-spare``) and sign-off of ``orc_tile_eco_abort`` at
       8.70 ns
   * - R35
     - With a query open and the top's eight-entry buffer for the tile
       full, the tile holds no credit. If ``bld_start`` resets the count
       to 8, the unchanged merge still returns a credit for each of the
       eight old records that it pops, and the four-bit count wraps from
       16 to 0, so the next frame never sends a record. With three
       records outstanding the tile holds 11 credits for 8 entries and
       the merge overwrites entries. A record popped in the cycle of
       ``bld_start`` reaches the port after it and counts as a record
       of the new frame.
     - high
     - The credit count runs on through ``bld_start``, which is the
       same in legal use, where it is 8 then, and the record FIFO holds
       its pop in the ``bld_start`` cycle. *Navarrete-ORC interface*,
       section 6.4, states which records in flight belong to the aborted
       operation. The top keeps its rule of never sending ``bld_start``
       with an operation open.
     - ``+test=build_abort`` with the result buffer full and partly
       full, each followed by a frame checked against the model
   * - R36
     - The frozen clock-tree comparison lists every instance with a
       clock pin, so each tied spare flop appears as an added clock sink
       of the spare base. The kit has no OAI above drive 1, and
       ``sg13g2_o21ai_1`` is banned by the kit update.
     - medium
     - The spare module holds no OAI. Its scan reset flops are kept for
       later changes, named ``spare_*_sdfrbpq_1_*`` and set aside by
       that name in the frozen comparison, with the reason written
       there. The abort uses none of them.
     - sign-off of ``orc_tile_spare`` and ``orc_top_spare``, and the
       banned-cell check of ``make checks-spare``
   * - R37
     - The plan left placement and base layers out of the abort tile's
       frozen comparison, so sign-off would not judge that only metal
       changed, and the project would have written its own comparison
       of the layers below Metal1. That repeats a sign-off check, and on
       this kit the GDS layer numbers do not follow the stack (pSD,
       NWell, PWell and ThickGateOx are numbered above Metal1).
     - medium
     - The abort tile keeps placement and base layers in its frozen
       comparison, and its changed layers are limited to the metal and
       via layers from Metal1 to TopMetal1. No own layer comparison is
       written.
     - sign-off of ``orc_tile_eco_abort``

The abort fix itself was reviewed once more before any netlist work, by a
reviewer who had no part in it, with the interface text, the patched RTL
and the mapping notes. Concrete cases were worked cycle by cycle (a sweep
with tokens in each scanner stage, a seed with its hit at the claim stage
in T-1, T and T+1, a query in each context state and descent stage with
claim and flag writes landing in T to T+2, the result buffer full, partly
full and free with credit pulses in T and T+1, ``bld_valid`` with
``bld_start``, two ``bld_start`` in a row, and the next frame's seeds,
queries and sweeps), and a scratch bench with a model of the merge's
buffer ran about 19,000 abort cases. No case broke the credits or let a
record of the aborted frame out after T+1, and in legal use the port
output equalled release 1.1's cycle for cycle. Table 6 lists the three
findings.

.. list-table:: Table 6. Findings of the abort review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R38
     - Two queries open, both contexts busy, and a third query sent with
       ``bld_start`` in T. The abort drops it as section 6.4 says, but
       the tile's assertion that a query finds a free context fires at
       the edge that ends T+1.
     - low
     - The assertion leaves out a query that comes with the frame start.
       Interface section 6.4 states that such a query needs no free
       context. The logic is unchanged.
     - ``+test=build_abort``, case of a third query in T with both
       contexts busy
   * - R39
     - ``bld_valid`` in T while a build is open, which section 6.4
       forbids: the build's slot access in T+1 overrides the slot-0
       store, so the new point is written into the build's slot or lost,
       slot 0 keeps a point of the old frame and the next frame's seeds
       return wrong points, and nothing in the tile flags it.
     - low
     - A store assertion requires a point sent with ``bld_start`` to be
       written to slot 0. Section 6.4 gives the effect and keeps the rule
       that the first point then waits a cycle. The logic is unchanged.
     - the expected failure of ``make abort-bench`` on the forbidden
       sequence, and ``+test=build_abort`` with the first point in T+1
   * - R40
     - Section 6.4 said that no record leaves in the cycle after
       ``bld_start``, which its table contradicts, said that the top
       returns a credit for each record without naming those still owed,
       and gave the build rule's effect as a lost slot-0 write only.
     - low
     - The text names the buffer's held pop (so ``res_valid`` is low in
       T+2), the credits still owed and the old point left in slot 0.
     - review only

6 Review of release 1.4
=======================

Release 1.4 is the low-power derivative of specification section 13. Its
plan was reviewed twice before any RTL change, by reviewers who had no
part in it. A first reading of the plan gave R41 to R43. A second reading,
with the 1.3 RTL, the interface, the 1.3 sign-off reports and power
tables, the activity of the tile's power run, the kit's SRAM models and
the Liberty of ``sg13g2_slgcp_1``, gave six more (R44 to R49). It ran
nothing but sums over the reports, graded none of its findings high, and
found the goals within reach of the listed measures. Table 7 lists the
nine findings with the test or run that covers each. Their fixes went into
the plan and the derivative's RTL.

.. list-table:: Table 7. Findings of the release 1.4 plan reviews
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R41
     - A gate enable taken from the loads that the workload shows misses
       other conditions under which the 1.3 RTL assigns its group, such as
       the frame abort on ``bld_start_q`` and the credit updates. The gate
       then stays closed in a cycle in which 1.3 changes the register, and
       the derivative keeps a stale value.
     - high
     - Each enable is the OR of every condition under which the 1.3 RTL
       assigns its group, and a group is gated only where 1.3 holds its
       value whenever the enable is low (specification section 13.2). A
       hold-value assertion bound to the 1.3 RTL checks this at every edge
       of every bench run before any gate goes in.
     - ``make lp-hold`` on the 1.3 RTL (58 of 58 runs pass, and a
       left-out entry enable fails it), and ``make abort-bench`` and
       ``+test=build_abort`` on the derivative's RTL and netlists
   * - R42
     - The comparison of the derivative's port traces with 1.3's had no
       self-test and no rule for the first cycle it compares. A
       comparison that compares nothing would pass unseen, and a
       random-start run would be compared in cycles that the interface
       leaves undefined before reset.
     - medium
     - Each clock domain is compared from the first edge after its reset
       has reached every flop, control outputs at every edge and data
       under its valid. A run fails on a data port compared at no edge
       and on a short trace. Four edits of a recorded trace must each get
       their verdict (scripts/README.rst, section 10.4).
     - ``make lp-trace-selftest`` and ``make lp-trace``
   * - R43
     - The block goal of 96.0 mW needs the top's own 25.70 mW to come to
       22.0 mW with the tiles at 18.5 mW. Sign-off counts each tile with
       the report that the top's tile macro names, so a top that named the
       1.3 tile's report would count 4 x 21.82 mW whatever the new tile
       draws, and one top figure would not show which part missed.
     - low
     - The top has measures of its own (T1 to T4 and the box read), the
       tile macro of ``orc_top_lp`` names the report of ``orc_tile_lp``,
       and the top's run record gives the tiles' part and its own apart.
     - sign-off of ``orc_top_lp`` and its run record
   * - R44
     - ``rd_lf_q`` and ``rd_nd_q`` reload the macro output at every edge
       in 1.3, and the macros have no reset. In ``+test=reset_core`` the
       first edge after reset loads the word of the bank's last read,
       while a register gated on the registered read keeps 0, so the rule
       of R41 fails and G5 could not go in. At power-up the macro output
       is X in four-state runs.
     - medium
     - The G5 gates also open at the first edge after reset. One flop a
       tile, set by the reset and cleared by the first edge, joins each
       read enable, and the registers reload the held words as 1.3 does.
     - ``make lp-hold`` (its reset runs) and ``make lp-trace``
   * - R45
     - G6 was planned with a coarse enable (store not idle, or
       ``bld_start``) and no hold selects. In ``B_COUNT`` 1.3 steps one
       child count and holds the other seven, and ``B_FETCH`` to
       ``B_NEXTC`` assign none of ``ccnt_q``, ``nxt_q``, ``p_q`` or
       ``pw_slot_q``. Loaded at every gated edge, they would give wrong
       child counts and slot moves, which the check of R41 cannot see,
       since it looks only at cycles with the enable low.
     - medium
     - G6 keeps the 1.3 next-state logic with its holds inside the gated
       block, with ``st_q != B_IDLE`` as its enable and no ``bld_start``
       term. It is the one exception to the rule that counts stay free.
     - ``make lp-trace`` over every run
   * - R46
     - The planned gate of ``lb_data_q`` opens on ``out_load``, which
       ``lb_ready`` holds high in 0.999999 of the workload, so its 64
       flops keep their 0.306 mW and gain a gate. It would also put
       ``lb_ready`` (3.9 ns outside) on a gate enable, whose earlier clock
       takes about 0.55 ns of the +1.69 ns of that path in 1.3.
     - low
     - ``lb_data_q`` stays on the free clock, and T3 is the three gates of
       ``spare_q`` alone.
     - the ``lp-hold`` counts (``lb_data_q`` enabled in 100% of the
       workload's cycles)
   * - R47
     - The plan named G1 and G6 as the enables that carry
       ``bld_start_q``. G7's enable ``rec_valid`` is the 1.3 tile's worst
       path itself (+0.531 ns, from ``bld_start_q`` through the select
       fan-out to the 60 result registers), and G4 carries ``bld_start_q``
       through the store's write (+1.498 ns). A gate's clock arrives about
       0.55 to 0.6 ns ahead of its registers' at the slow corner.
     - low
     - The enables of G1, G4 and G7 are named as carrying ``bld_start_q``
       (G6 lost its term by R45), and each is timed by the gate's setup at
       its earlier clock (specification section 13.3). One gate in place
       of 60 selects takes about 3 ns off G7's fan-out.
     - sign-off timing of ``orc_tile_lp``
   * - R48
     - With R20 settled nothing in the tile stores a label, but interface
       sections 6.3 and 7, the specification's slot word,
       integration.rst and tb/README.rst still say that claims write it,
       and ``qry_label_q``, the contexts' ``label_q`` and ``sd_label_q``
       lose their loads and would stay as dead RTL.
     - low
     - The label path leaves the RTL, and ``qry_label`` stays in the ports
       unread. A claim's bit mask covers the claimed bit alone, the label
       field keeps the store's 0, and the documents state that the tile
       ignores ``qry_label``.
     - the documents, and sign-off's mutant draw, in which the 1.3
       survivors 21 and 102 are gone
   * - R49
     - Figures of the plan did not match 1.3. ``QUERY_CONTEXTS`` is 2, so
       G2 has 32 gates and not 64. The 1.3 context gates hold 332 flops,
       not 236. G5's registers are 54 and 100 flops. The gates come to
       about 57 in the tile and 38 in the top, not 85 to 90, and a 1.3
       gate costs 1.7 to 1.8 uW. The 87 ps of skew is the 1.0 tile's, and
       sign-off reads 0.125 ns on the 1.3 tile and 0.2465 ns on the 1.3
       top, whose tree was built with no skew bound.
     - low
     - The figures are corrected, and the top has a register spread of its
       own, 0.25 ns (specification Table 8b).
     - the corrected figures in specification section 13
