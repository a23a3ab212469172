================================================
orc_tile spare run 01: spare base of both levels
================================================

Spare modules were added to the routed seed build, the 115 MHz hand-off
of release 1.1, by ``make spare-tile spare-top`` with ``THREADS=8``
(commits ``c1cd74b`` to ``a814c8a``). The plan is specification section
12. Each level was signed off with the release's limits at 8.70 ns by a
``--record`` run of ``signoff/orc_tile_spare.toml`` and
``signoff/orc_top_spare.toml``. The pictures mark the spare cells red
over the placed cells (``make spare-pictures``).

.. image:: orc_tile-spare-01-base.png

.. image:: orc_top-spare-01-base.png

1 Tight registers and pitch
===========================

``make spares-tight`` timed the seed build at the slow corner with its
extracted parasitics of the updated capacitance and listed every
register with less than 1.0 ns of late slack:

.. code-block:: text

   tight tile slow: 11043 flop data pins, 159 below 1.00 ns late slack on 159 registers, worst +0.577 ns
     (level)                156       156        156    +0.577  qry_label_q[5]$_DFF_PP0_/D
     u_scan                   3         3          0    +0.993  u_scan.sd_iptr_q[10]$_DFFE_PP0P_/D
   tight top slow: 12696 flop data pins, 5 below 1.00 ns late slack on 5 registers, worst +0.629 ns
     u_intake                 2         2          0    +0.880  u_intake.gap_q[0]$_DFF_PP0_/D
     u_merge                  3         3          0    +0.629  u_merge.out_entry_q[37]$_DFFE_PP_/D

The tile's 156 are its input registers, whose slack comes from the port
budget. The reach of 100 um and the 150 x 130 um lattice follow
(specification section 12.2).

2 Placement
===========

The first placement used the bare lattice from the core's corner: 44
modules in the tile and 39 in the top. The spare check then found two
input registers of the tile's south-east corner out of reach:

.. code-block:: text

   sts_build_done_q   (1694.6, 9.5)   133.7 um from m04 at (1575, 70)
   res_slot_q[5]                      108.4 um from m04

The lattice alone leaves up to a column at the end of each row. The rows
are now centred in the height of the logic region (the core, or the
top's band clear of the tiles' halos), and a row whose legal stretch ends
more than half a column from its last lattice point, at the core's edge
or a halo, gets one more module just inside that end. Two faults of the
placement script came out on the way. A fill cell removed for one module
stayed in the list of the next, whose window overlapped, and fill under
Metal1 wires took no cell, so the legalizer moved one tie cell 173 um.
Removed fill is now skipped, every module is legalized before the next
is made, and a module that leaves its window gets a wider one. A point
with no free sites within 65 um is skipped: six in the top's dense
centre region, between the frontier banks, where the merge, query unit,
sequencer and register file stand. Table 1 gives the result.

=====  ===========  =======  =============================  =====  ==========  =====
Level  Grid points  Modules  Skipped                        Cells  Area (um²)  Share
=====  ===========  =======  =============================  =====  ==========  =====
tile   75           63       12 in SRAMs                    1,701  21,947      4.55%
top    98           64       28 in SRAMs or tiles, 6 dense  1,728  22,295      4.12%
=====  ===========  =======  =============================  =====  ==========  =====

The share is of each level's standard-cell area without fill, spares
included (tile 482,866 um², top 540,718 um²). By the unit that holds most
of the nearest cells, the tile's modules stand in ``u_scan`` (21),
``u_arb`` (18), the two contexts (8 each), the tile's own logic (5) and
``u_store`` (3), and the top's in ``u_merge`` (24), ``u_labeler`` (13),
``u_intake`` (10), the top's own logic (6), ``u_regs`` (5), ``u_query``
(3), ``u_frontier`` (2) and ``u_sequencer`` (1).

.. code-block:: text

   reach: 159 tight registers, farthest qry_point_q[0]$_DFF_PP0_ (slack +0.679 ns) 80.0 um from module m04 (87.2 um along the axes), bound 100 um: pass
   reach: 5 tight registers, farthest u_merge.out_entry_q[4]$_DFFE_PP_ (slack +0.998 ns) 66.4 um from module m25 (72.1 um along the axes), bound 100 um: pass

3 Routes, repair and timing
===========================

Only the tie nets were routed (378 in the tile, 384 in the top), from
incremental guides, with 0 route violations and 0 antenna violations at
both levels. The router moved wires of neighbouring nets too, clock
leaves among them, which the frozen clock-tree comparison allows, since
the tree's cells, places and sinks are unchanged. The routed repair with
the kit-update settings changed 2 cells of the tile and none of the top.
Table 2 gives the figures before and after.

======================  ============  ============  ============  ============
Figure                  Seed tile     Spare tile    Seed top      Spare top
======================  ============  ============  ============  ============
Setup, sign-off         +0.583 ns     +0.582 ns     +0.764 ns     +0.760 ns
Hold, sign-off          +0.107 ns     +0.109 ns     +0.133 ns     +0.133 ns
Cell area (um²)         460,905       482,866       518,423       540,718
Power, typical (mW)     21.80         21.81         112.89        112.93
Cells added (sign-off)  -             1,640         -             1,664
======================  ============  ============  ============  ============

The seed figures are those of record signoff-05-release-1-2. Both levels
ended SIGNOFF PASS, 30 checks at the tile and 31 at the top with
``levels``, with ports, pins, pin order, outline and clock tree frozen
against the seed build and the spare flops set aside by name:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 63 changes (tile), 64 (top)
   SIGNOFF PASS orc_tile_spare: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS orc_top_spare: 31 passed; not applicable: rebuilt, faults, record

4 Not covered
=============

The six skipped points leave the top's centre region thin in spares: a
later change in the merge between the frontier banks reaches farther
than the plan's 86.6 um, though still within the 100 um bound for the
merge's tight registers. Density rules were not run.

``make checks-spare`` passed on the spare build in 11.5 minutes: flat
timing +0.623 ns setup and +0.137 ns hold, hold buffers 3.85% of the
tile's cell area and 2.58% of the top's, static drop of both levels
0.089% on VDD and 0.063% on VSS, every scan chain flushed (the tile's 4
chains of 3,681 flops and the top's 20), no unknown control output, every
tile-port run, the macros as in the seed build, the spare check at both
levels and no banned cell.
