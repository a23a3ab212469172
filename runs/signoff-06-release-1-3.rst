================================================
Sign-off run 06: release 1.3, twelve levels
================================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` was run once, uninterrupted,
in a fresh clone of commit ``e3ae5fc``, placed beside the specification's
locked limits so that the lock check compares them, from an empty build
folder and with an empty HOME. It took 12,414 s (207 minutes), from
05:56 to 09:23 UTC on 24 December, and printed ``make signoff: FAIL``. It
rebuilt every level of releases 1.0 to 1.3 (first build, kit update, seed
ECO, 125 MHz grade, spare base and abort ECO), ran the sign-off command
with the release bars (``--release``) on all twelve configurations, the
own checks of each of the six builds and both hand-off sets. No step was
run by hand.

The only failures are those of the grade's two configurations, which the
release bars fail on the ``tool:`` rows of ``signoff/pending`` (the
netlist model of a reset through the scan-mode mux, design review R31),
as in record signoff-05-release-1-2. The figures of ``runs/signoff.csv``
that the release compared with are those of the earlier releases and,
for the four new configurations, of whole ``--record`` runs on the main
checkout's build of the same sources. The record check passed at every
level. ``.ci/run`` passed on a clean clone of ``e3ae5fc`` with an empty
HOME in 1,105 s, beside this run.

1 Verdicts
==========

Table 1 gives the twelve verdicts, each with the release bars.

===================  ==============================================  ==========  =========
Configuration        Verdict                                         Setup (ns)  Hold (ns)
===================  ==============================================  ==========  =========
orc_tile             SIGNOFF PASS, 30 passed                         +0.651      +0.076
orc_top              SIGNOFF PASS, 31 passed                         +1.211      +0.127
orc_tile_eco         SIGNOFF PASS, 31 passed                         +0.584      +0.106
orc_top_eco          SIGNOFF PASS, 32 passed                         +0.764      +0.133
orc_tile_eco_seed    SIGNOFF PASS, 32 passed                         +0.583      +0.107
orc_top_eco_seed     SIGNOFF PASS, 32 passed                         +0.764      +0.133
orc_tile_125         SIGNOFF FAIL, 30 passed, failed: gatesim        +0.516      +0.057
orc_top_125          SIGNOFF FAIL, 30 passed, failed: gatesim,       +0.810      +0.139
                     levels
orc_tile_spare       SIGNOFF PASS, 31 passed                         +0.582      +0.109
orc_top_spare        SIGNOFF PASS, 32 passed                         +0.760      +0.133
orc_tile_eco_abort   SIGNOFF PASS, 32 passed                         +0.531      +0.109
orc_top_eco_abort    SIGNOFF PASS, 32 passed                         +0.760      +0.133
===================  ==============================================  ==========  =========

.. code-block:: text

   SIGNOFF PASS orc_tile_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS orc_top_spare: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS orc_tile_eco_abort: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS orc_top_eco_abort: 32 passed; not applicable: rebuilt, faults
   make signoff: FAIL

2 Own checks and hand-off
=========================

Every own check passed on every build: flat timing (first build +1.015 /
+0.076 ns, kit update +0.629 / +0.122, seed +0.629 / +0.137, grade
+0.568 / +0.073, spare +0.623 / +0.137, abort +0.445 / +0.137), targets,
scan shift, the four-state check, tile ports, macros, the seed bench, the
grade's reset runs and their failing case, ``checks-spare`` and
``checks-abort`` with the spare check at both levels, the changed-instance
check, the abort bench (770 cases pass on the patched RTL and the abort
netlist, 421 fail on the seed netlist, the forbidden build case fails by
its assertion) and the unequal proof of the spare netlist. The hand-off
sets gave sign-off's slacks within 1.72 ps (tile) and 1.45 ps (top) for
the 1.3 set and 0.53 and 2.34 ps for the grade.

.. code-block:: text

   checks-spare: pass
   checks-abort: pass
   equiv verdict: pass, unequal expected
   timing orc_tile: pass, 16 slacks against build/signoff/orc_tile_eco_abort/report.json (PASS), largest difference 1.72 ps, tolerance 3 ps
   timing orc_top: pass, 16 slacks against build/signoff/orc_top_eco_abort/report.json (PASS), largest difference 1.45 ps, tolerance 3 ps

3 Not covered
=============

The grade is not signed off (tool rows). Density rules were not run, and
the top's DRC and LVS treat tiles and SRAMs as black boxes.
