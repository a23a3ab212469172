========================================
Sign-off run 04: release 1.1, six levels
========================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` was run once in a fresh clone
of commit ``7bdfb1c``, placed beside the specification's locked limits so
that the lock check compares them, and from an empty build folder. It
took 4,214 s (70 minutes), from 18:20:22 to 19:30:36 UTC on 23 December.
It rebuilt both levels from synthesis to GDS, the kit-update ECO of both
and the seed ECO of both on the kit-update build, ran the sign-off command
with the release bars (``--release``) on all six configurations, the own
checks on each of the three builds and the hand-off of the seed build.
Every step passed, and the target printed ``make signoff: pass``. The run
used the HOME of the session, not an empty one.

The figures of ``runs/signoff.csv`` that the release runs compared with
are those of release 1.0 for the first four configurations and, for the
two seed configurations, those of whole runs with ``--record`` on the
main checkout's build of the same sources (commit ``7c048fb``, committed
as ``7bdfb1c``). The record check passed at every level.

1 Verdicts
==========

Table 1 gives the six verdicts, each with the release bars.

==================  ==========================================  ==========  =========
Configuration       Verdict                                     Setup (ns)  Hold (ns)
==================  ==========================================  ==========  =========
orc_tile            SIGNOFF PASS, 30 passed, 4 not applicable   +0.651      +0.076
orc_top             SIGNOFF PASS, 31 passed, 3 not applicable   +1.211      +0.126
orc_tile_eco        SIGNOFF PASS, 31 passed, 3 not applicable   +0.584      +0.106
orc_top_eco         SIGNOFF PASS, 32 passed, 2 not applicable   +0.764      +0.133
orc_tile_eco_seed   SIGNOFF PASS, 31 passed, 3 not applicable   +0.583      +0.107
orc_top_eco_seed    SIGNOFF PASS, 32 passed, 2 not applicable   +0.764      +0.133
==================  ==========================================  ==========  =========

.. code-block:: text

   SIGNOFF PASS orc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS orc_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS orc_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS orc_tile_eco_seed: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS orc_top_eco_seed: 32 passed; not applicable: rebuilt, faults
   make signoff: pass

The seed tile's configuration freezes ports, pins, pin order, outline and
clock tree against the kit-update tile, and the seed top's freezes ports,
netlist, logic and clock tree against the kit-update top's netlist
(record orc_tile-seed-01-functional-eco, section 4). Its bench runs
include ``+test=seeds_back_to_back`` on the patched RTL and, in gatesim,
on the synthesized and the final netlist. Mutants by the design's own
bench were 86.7% (26 of 30) and 95% at the seed tile, and 90% and 95% at
the 1.0 tiles, 93.3% and 95% at every top. Power at the typical corner
was 21.8 mW a tile and 112.9 mW for the top in both ECO builds.

2 Own checks and the ECO
========================

Table 2 gives the own checks on the three builds.

=================  ==================  ==================  ==================
Check              First build         Kit-update build    Seed build
=================  ==================  ==================  ==================
flat setup         +1.015 ns           +0.629 ns           +0.629 ns
flat hold          +0.076 ns           +0.122 ns           +0.137 ns
hold buffers       1.38 %, 1.32 %      3.99 %, 2.69 %      4.03 %, 2.69 %
IR drop, VDD/VSS   0.101 %, 0.062 %    0.085 %, 0.063 %    0.085 %, 0.063 %
targets            pass                pass                pass
scan shift         pass, both levels   pass, both levels   pass, both levels
four-state         pass, RTL, netlist  pass, netlists      pass, netlists
tile ports         pass, RTL, netlist  pass                pass
macros             -                   pass                pass
=================  ==================  ==================  ==================

Hold buffers are given for tile and top. The query-context check gave
283,304 cycles at 2 contexts, 205,279 at 4 and 197,963 at 6. On the seed
build the tile-port check ran with the patched monitor and the patched
tile RTL beside the top's netlist, and the macro check compared with the
kit-update build.

The seed ECO changed 44 of the tile's 28,655 instances (0.15%), 42 added
and 2 resized, and none of the top's 32,207. The routed seed netlist was
proved equal to the patched RTL, and no level holds a banned cell. The
seed test gave:

.. code-block:: text

   seed bench rtl: pass, BENCH PASS as expected, 0 s
   seed bench release_1_0: pass, fails as expected with 611 wrong seed records and 55 false no-seed records, 1 s
   seed bench release_1_1: pass, BENCH PASS as expected, 0 s

``release_1_0`` is the routed kit-update tile, the hand-off of release
1.0. Its failure is the bench's own seed check, not a crash.

3 Hand-off
==========

``make handoff`` wrote 41 files of the seed build (``MANIFEST``, tree
clean at ``7bdfb1c``), with six models of the top, one a mode and corner.
Timed with the hand-off files alone, every level gave sign-off's slacks
again:

.. code-block:: text

   timing orc_tile: pass, 16 slacks against build/signoff/orc_tile_eco_seed/report.json (PASS), largest difference 2.01 ps, tolerance 3 ps
   timing orc_top: pass, 16 slacks against build/signoff/orc_top_eco_seed/report.json (PASS), largest difference 1.45 ps, tolerance 3 ps

4 For a faster grade of the top
===============================

Neither item is a miss, and neither was changed, since the top keeps its
layout in this release. Both are from the setup report of the top's
sign-off at the slow corner in functional mode.

- The worst setup path, +0.764 ns, runs from ``u_merge.count_q[1][1]`` to
  ``u_merge.out_entry_q[37]``. It spends 1.678 ns in one ``nand4_1``
  (``_15462_``), which drives 112.8 fF at a 2.015 ns slew.
- The clock tree has ``buf_1`` and ``buf_2`` stages between its root and
  its leaves (``clkbuf_4_0_0_clk`` and ``clkbuf_5_1_0_clk`` on the launch
  side of that path, ``clkbuf_4_1_0_clk`` on its capture side), and the
  launch clock reaches its leaf buffer at 2.185 ns.

5 Not run or open
=================

The layout picture of the top is that of release 1.0
(``runs/signoff-03-one-commit.png``), since the picture at this scale
shows the tiles as abstracts and the top is unchanged. Density rules were
not run. The top's DRC and LVS treat the tiles and SRAMs as black boxes.
The open items of the design are those of the README's status.
