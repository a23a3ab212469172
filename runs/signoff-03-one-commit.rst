============================================
Sign-off run 03: every level from one commit
============================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` was run once in a fresh clone
of commit ``2fba882``, placed beside the specification's locked limits so
that the lock check compares them, from an empty build folder and with an
empty HOME. It took 5,041 s (84 minutes), from 08:24:46 to 09:48:47 UTC on
23 December, with other work on the machine. It rebuilt both levels from
synthesis to GDS, ran the sign-off command with the release bars
(``--release``, the target's default) on the tile and then the top, the own
checks on the first build, the kit-update ECO of the tile and then of the
top with its banned-cell check, the release sign-off of both ECO levels,
the own checks on the ECO build and the hand-off views. Every step passed,
and the target printed ``make signoff: pass``.

The figures of ``runs/signoff.csv`` that the release runs compared with
come from whole runs with ``--record`` on the main checkout's build, from
07:18 to 08:21 UTC, committed as ``2fba882``. The tile's run came before its
bench read the copy of the top with the port monitors, which changes none
of the recorded figures. A release run compares with the record and cannot
write it. The record check passed at every level.

1 Verdicts
==========

Table 1 gives the four verdicts, each with the release bars.

==============  ==========================================  ==========  =========
Configuration   Verdict                                     Setup (ns)  Hold (ns)
==============  ==========================================  ==========  =========
orc_tile        SIGNOFF PASS, 30 passed, 4 not applicable   +0.651      +0.076
orc_top         SIGNOFF PASS, 31 passed, 3 not applicable   +1.211      +0.126
orc_tile_eco    SIGNOFF PASS, 31 passed, 3 not applicable   +0.584      +0.106
orc_top_eco     SIGNOFF PASS, 32 passed, 2 not applicable   +0.764      +0.133
==============  ==========================================  ==========  =========

.. code-block:: text

   SIGNOFF PASS orc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS orc_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS orc_top_eco: 32 passed; not applicable: rebuilt, faults

Not applicable means: no configuration freezes the first build, none
lists a committed view to rebuild, no fault of the project's own is
listed, and the tile contains no hardened block. Mutants by the design's
own bench, which is what binds at a release, were 90% (27 of 30) and 95%
in the control draw at the tile, and 93.3% and 95% at the top, at both
builds. Power at the slow corner was 21.5 mW a tile and 111.6 mW for the
top (21.8 and 112.9 mW in the ECO build).

2 Own checks
============

Table 2 gives the own checks on both builds.

=====================  ===============================================  ===============================================
Check                  First build                                      ECO build
=====================  ===============================================  ===============================================
Query contexts         283,304 / 205,279 / 197,963 cycles at 2 / 4 / 6  (RTL only)
Unknown outputs        pass on RTL and both final netlists              pass on both ECO netlists
Scan shift             20 chains, 18,956 flops; tile 4, 3,681           the same
Tile ports             12 of 12 runs on RTL, synthesized, routed top    12 of 12 runs on the ECO top
Flat timing            setup +1.015 ns, hold +0.076 ns                  setup +0.629 ns, hold +0.122 ns
Utilization, channels  52.3%, 24.96 um                                  52.3%, 24.96 um
Hold buffers           tile 1.38%, top 1.32%                            tile 3.99%, top 2.69%
IR drop, both levels   0.101% VDD, 0.062% VSS                           0.085% VDD, 0.063% VSS
Banned cells           (not applicable)                                 0 left at both levels
Macros                 (not applicable)                                 pass, 4 SRAMs in the tile, 4 SRAMs and
                                                                        4 tiles in the top unchanged
Hand-off timing        (not applicable)                                 16 slacks a level within 1.61 ps (tolerance 3 ps)
=====================  ===============================================  ===============================================

Flat timing is 0.2 ns below the top's sign-off slack on the merge path,
because the router's extraction, which the flat check reads, carries about
4.5% more capacitance a net than sign-off's (run
orc_top-07-corner-extraction, record handoff-01-views).

3 Continuous integration
========================

``.ci/run`` was run in a fresh clone of ``2fba882`` with an empty HOME,
beside this run, and passed in 834 s.

4 Not checked
=============

Density rules were not run at either level. The top's DRC and LVS take
the tiles and SRAMs as black boxes, which the tile's own runs cover. The
top's timing models have no shift mode and no power. The survivors of the
mutant draws are listed with their causes in tb/README.rst.
