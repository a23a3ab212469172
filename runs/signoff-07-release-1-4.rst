=============================================
Sign-off run 07: release 1.4, fourteen levels
=============================================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` was run once, uninterrupted,
in a fresh clone of commit ``b2e73ae``, placed beside the specification's
locked limits so that the lock check compares them, from an empty build
folder and with an empty HOME. It took 16,711 s (278 minutes), from
00:24 to 05:02 UTC on 25 December, and printed ``make signoff: FAIL``.
It rebuilt every level of releases 1.0 to 1.3 and the low-power
derivative, and ran the sign-off command with the release bars
(``--release``) on all fourteen configurations, and the own checks of
each build. No step of it was run by hand.

The derivative's layouts came out as those of runs orc_tile_lp-01-gated
and orc_top_lp-01-gated (tile 10.698 mW, setup +0.525 ns, hold
+0.055 ns; block 55.096 mW, setup +0.901 ns, hold +0.111 ns).

1 Verdicts
==========

Table 1 gives the fourteen verdicts, each with the release bars.

===================  ==============================================  ==========  =========
Configuration        Verdict                                         Setup (ns)  Hold (ns)
===================  ==============================================  ==========  =========
orc_tile             SIGNOFF PASS, 30 passed                         +0.651      +0.076
orc_top              SIGNOFF PASS, 31 passed                         +1.211      +0.126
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
orc_tile_lp          SIGNOFF FAIL, 31 passed, failed: mutants        +0.525      +0.055
orc_top_lp           SIGNOFF FAIL, 31 passed, failed: levels         +0.901      +0.111
===================  ==============================================  ==========  =========

The grade fails on its two ``tool:`` rows of ``signoff/pending`` (the
netlist model of a reset through the scan-mode mux), tried again here
with sign-off 1.6d and unchanged. The derivative's tile fails on its
listed mutant row, 25 of 30 caught by the design's bench against the 26
needed (run orc_tile_lp-03-low-corner), and its top fails only because
``levels`` finds the tile's report failed.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 856 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL orc_tile_lp (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels
   FAIL  levels       0 of 1 items passed, 0 s
           fail orc_tile: build/signoff/orc_tile_lp/report.json says FAIL
   SIGNOFF FAIL orc_top_lp (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults

2 Own checks
============

The own checks of the 1.0, kit-update, seed and grade builds passed, with
flat timing of +1.015 / +0.076 ns (first build), +0.629 / +0.122 (kit
update), +0.629 / +0.137 (seed), +0.568 / +0.073 (grade), +0.623 / +0.137
(spare), +0.445 / +0.137 (abort) and +0.801 / +0.058 (derivative), setup
at slow and hold at fast. ``checks-spare`` and ``checks-abort`` failed in
one step only, the spare check's new capacity rule:

.. code-block:: text

   capacity: 8 of 16 groups short, 46 tight bits without a gate: FAIL
   spares: FAIL
   checks-spare: FAIL

That rule was meant to list the shortfall of the 1.3 lattice, which was
drawn for reach alone, and to fail only on the derivative, but the check
never passed its mode to the script. Commit ``d873106`` passes it. Run by
hand after the fix on this clone's spare and abort builds (``make
spares-check`` with each one's mode, outputs outside the clone), both
levels passed, the tile with ``capacity: 8 of 16 groups short, 46 tight
bits without a gate: reported only`` (47 at the abort build), and the
same build with the mode set to check fails as before. The rest of both
targets passed in the run: the changed-instance check, the banned cells,
the abort bench (the patched RTL and the abort netlist pass, the seed
netlist fails its cases as expected) and the unequal proof of the spare
netlist.

``make checks-lp`` passed: the gated share (63.7% of the tile's clocked
flops behind 60 gates, 60.4% of the top's behind 41), the spare check
with the capacity rule at both levels (0 groups short), ``make lp-hold``
(58 of 58 runs) and ``make lp-trace`` (30 of 30 runs, the core-reset run
on ``low_corner`` among them). The three hand-off sets gave sign-off's
slacks within 1.72 and 1.45 ps (1.3 set, tile and top), 0.53 and 2.34 ps
(grade) and 1.27 and 1.03 ps (derivative).

.. code-block:: text

   lp-hold: PASS, 58 of 58 runs pass
   trace: 30 passed, 0 failed
   checks-lp: pass
   timing orc_tile: pass, 16 slacks against build/signoff/orc_tile_lp/report.json (FAIL), largest difference 1.27 ps, tolerance 3 ps
   timing orc_top: pass, 16 slacks against build/signoff/orc_top_lp/report.json (FAIL), largest difference 1.03 ps, tolerance 3 ps
   make signoff: FAIL

3 Not covered
=============

The grade and the derivative are not signed off. Density rules were not
run, and the top's DRC and LVS treat tiles and SRAMs as black boxes.
