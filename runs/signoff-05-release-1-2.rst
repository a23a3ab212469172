===============================================
Sign-off run 05: release 1.2, eight levels
===============================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` was run once in a fresh clone
of commit ``25f8791``, placed beside the specification's locked limits so
that the lock check compares them, from an empty build folder and with an
empty HOME. It took 6,858 s (114 minutes), from 00:32 to 02:26 UTC on 24
December, and printed ``make signoff: FAIL``. It rebuilt both levels of
release 1.0, the kit-update ECO and the seed ECO of release 1.1, and both
levels of the 125 MHz grade, and ran the sign-off command with the release
bars (``--release``) on all eight configurations, the own checks on each
of the four builds and both hand-off sets.

Two steps failed. The grade's top stopped at global route: with no gcell
edge over capacity the router writes no congestion report, and
``flow/top/groute.tcl`` opened the report unconditionally (on the main
checkout a report of an earlier layout stood in the folder and hid the
fault). The fix (commit ``b0697b1``) reads the report only where it
exists, and both tops rebuild byte for byte with it. The clone was brought
to ``b0697b1``, whose other changes since ``25f8791`` are documents and
the reason text of ``signoff/pending``, and the steps of ``make signoff``
that follow the grade's build were run in it by hand, with the same
settings and empty HOME: ``make grade-top``, the sign-off of
``orc_top_125`` with the release bars, ``make -k checks-grade
gate-reset-cases`` and ``make handoff``, in 1,142 s. The grade top of the clone is
byte for byte the layout that the --record run signed on the main
checkout (``final.def`` and ``final.v``, SHA-256 compared). The second
failure is the grade's sign-off itself, which the release bars fail on
the tool row of ``signoff/pending`` (section 1).

The figures of ``runs/signoff.csv`` that the release runs compared with
are those of releases 1.0 and 1.1 for the first six configurations and,
for the two grade configurations, those of whole runs with ``--record`` on
the main checkout's build of the same sources (runs orc_tile_125-01-layout
and orc_top_125-01-layout). The record check passed at every level.

1 Verdicts
==========

Table 1 gives the eight verdicts, each with the release bars.

==================  ===========================================  ==========  =========
Configuration       Verdict                                      Setup (ns)  Hold (ns)
==================  ===========================================  ==========  =========
orc_tile            SIGNOFF PASS, 30 passed, 4 not applicable    +0.651      +0.076
orc_top             SIGNOFF PASS, 31 passed, 3 not applicable    +1.211      +0.126
orc_tile_eco        SIGNOFF PASS, 31 passed, 3 not applicable    +0.584      +0.106
orc_top_eco         SIGNOFF PASS, 32 passed, 2 not applicable    +0.764      +0.133
orc_tile_eco_seed   SIGNOFF PASS, 32 passed, 2 not applicable    +0.583      +0.107
orc_top_eco_seed    SIGNOFF PASS, 32 passed, 2 not applicable    +0.764      +0.133
orc_tile_125        SIGNOFF FAIL, 30 passed, failed: gatesim     +0.516      +0.057
orc_top_125         SIGNOFF FAIL, 30 passed, failed: gatesim,    +0.810      +0.139
                    levels
==================  ===========================================  ==========  =========

.. code-block:: text

   SIGNOFF PASS orc_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS orc_tile_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS orc_top_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS orc_tile_eco_seed: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS orc_top_eco_seed: 32 passed; not applicable: rebuilt, faults
   SIGNOFF FAIL orc_tile_125 (not signed off): 30 passed; failed: gatesim; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL orc_top_125 (not signed off): 30 passed; failed: gatesim, levels; not applicable: rebuilt, faults

The six configurations of releases 1.0 and 1.1 gave every figure of the
1.1 release run again. The seed tile's configuration now also runs the two
faults of the port monitor (``tests/faults/``), and both were caught.

Both grade configurations fail only on ``gatesim``, where sign-off's
netlist runs of ``+test=reset_transfer`` fail in test mode on the
synthesized and the routed netlist. In the tool's netlist model the output
of the scan-mode mux behind the reset synchronizer, which drives the
flops' reset pins, stays high until the next clock edge after both its
inputs have fallen (run orc_tile_125-01-layout, section 5), so the port
monitor sees the outputs of before the reset at that edge. The item is a
tool row of ``signoff/pending``, which the release bars do not accept, and
the four-state run of the same test with the kit's cell models stands in
for it (section 2). The top's ``levels`` check reads the tile's report and
fails with it.

2 Own checks
============

Table 2 gives the own checks on the four builds.

=================  ==================  ==================  ==================  ==================
Check              First build         Kit-update build    Seed build          125 MHz grade
=================  ==================  ==================  ==================  ==================
flat setup         +1.015 ns           +0.629 ns           +0.629 ns           +0.568 ns
flat hold          +0.076 ns           +0.122 ns           +0.137 ns           +0.073 ns
hold buffers       1.38 %, 1.32 %      3.99 %, 2.69 %      4.03 %, 2.69 %      3.83 %, 0.70 %
IR drop, VDD/VSS   0.101 %, 0.062 %    0.085 %, 0.063 %    0.085 %, 0.063 %    0.074 %, 0.065 %
utilization        52.3 %              -                   -                   53.2 %
targets            pass                pass                pass                pass
scan shift         pass, both levels   pass, both levels   pass, both levels   pass, both levels
four-state         pass, RTL, netlist  pass, netlists      pass, netlists      pass, netlists
tile ports         pass, RTL, netlist  pass                pass                pass
macros             -                   pass                pass                pass
reset run          -                   -                   -                   pass, 4 netlists
=================  ==================  ==================  ==================  ==================

Hold buffers are given for tile and top. The query-context check gave
283,304 cycles at 2 contexts, 205,279 at 4 and 197,963 at 6. The seed
test gave the 1.1 results again: the patched RTL and the seed netlist
pass, and the routed kit-update tile fails with 611 wrong seed records
and 55 false no-seed records. The seed ECO changed 44 of the tile's
28,655 instances and none of the top's. The grade's macro check compares
its SRAMs and tiles with the release 1.1 layouts, and its reset run's
failing case (a tile netlist with its test-mode reset tied off) failed as
it must.

3 Hand-off
==========

``make handoff`` wrote the seed build's set into ``build/handoff`` and the
grade's into ``build/handoff_125``. Timed with the hand-off files alone,
every level gave sign-off's slacks again:

.. code-block:: text

   timing orc_tile: pass, 16 slacks against build/signoff/orc_tile_eco_seed/report.json (PASS), largest difference 2.01 ps, tolerance 3 ps
   timing orc_top: pass, 16 slacks against build/signoff/orc_top_eco_seed/report.json (PASS), largest difference 1.45 ps, tolerance 3 ps
   timing orc_tile: pass, 16 slacks against build/signoff/orc_tile_125/report.json (FAIL), largest difference 0.53 ps, tolerance 3 ps
   timing orc_top: pass, 16 slacks against build/signoff/orc_top_125/report.json (FAIL), largest difference 2.34 ps, tolerance 3 ps

The grade's set holds 39 files (``MANIFEST``, tree clean at ``b0697b1``),
21 of the tile, with its models by mode and corner, and 18 of the top. The
comparison reads the slack items of the grade's reports, which pass,
though the reports end in FAIL on ``gatesim``.

4 The grade's worst paths and a faster grade
============================================

At 8.00 ns and the slow corner the grade's worst paths are the tile's
input ports (+0.508 ns), the tile's SRAM read (+0.568 ns), the top's
point stream (+0.797 ns) and the top's merge (+0.940 ns), by the path
groups of run grade125-01-budget. A still faster grade would take up the
tile-port share, the SRAM read, whose clock-to-data of about 6.5 ns sets
a floor near 7.5 ns, the point stream's input buffers, and the merge's
place between the frontier banks, in that order (run
orc_top_125-01-layout, section 6).

5 Not run or open
=================

Density rules were not run. The top's DRC and LVS treat the tiles and
SRAMs as black boxes. The grade is not signed off: both of its
configurations fail the release bars on the tool row of ``gatesim``. The
open items of the design are those of the README's status.
