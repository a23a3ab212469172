================================================
Sign-off run 01: make signoff from a clean clone
================================================

``make signoff`` was run once in a fresh clone of commit ``719f7ca``, with
an empty build folder, 4 threads a stage and 4 cores a sign-off run
(``THREADS=4 SIGNOFF_JOBS=4``). It rebuilt the tile and the top from their
RTL to GDS, ran the sign-off command on the tile and then on the top, and
ran the project's own checks on the final netlists. It took 69 minutes and
ended with ``make signoff: FAIL``. The clone had no lock folder beside it,
so the lock check read N/A.

1 Verdicts
==========

Table 1 gives each level's verdict and what kept it from passing.

=========  =====================  ==============================================
Level      Verdict                Items not passed
=========  =====================  ==============================================
orc_tile   SIGNOFF OPEN           mutants, 21 of 30 caught against 26
orc_top    SIGNOFF FAIL           crossings (register-port handshake unlisted,
                                  core reset into the tiles' own
                                  synchronizers), record (no row of the top in
                                  ``runs/signoff.csv``), levels (the tile OPEN)
=========  =====================  ==============================================

Every other check passed at both levels, DRC, LVS, IR drop, gate-level
simulation and coverage among them:

.. code-block:: text

   orc_tile: SIGNOFF OPEN, 27 passed; open: mutants
   orc_top:  PASS drc 3 of 3, PASS lvs 12 of 12, PASS ir 2 of 2,
             PASS gatesim 24 of 24, PASS mutants 2 of 2
             FAIL crossings 2 of 4, ERROR record 0 of 1, OPEN levels 0 of 1
   figures: setup_slack_ns=1.204 hold_slack_ns=0.056 power_mw=111.59

2 Own checks
============

Table 2 gives the own checks on the final netlists.

=================  ====================================================  =======
Check              Figure                                                Verdict
=================  ====================================================  =======
contexts           283,304 cycles at 2, 205,279 at 4, 197,963 at 6       pass
xcheck             no unknown output, on the RTL and the final netlists  pass
scan shift         4 tile chains (3,681 flops), 20 top chains (18,956)   pass
flat timing        setup +1.261 ns (func, slow), hold +0.066 ns (fast)   pass
targets            utilization 52.3%, channels 24.96 um, hold cells      pass
                   1.38% (tile) and 0.12% (top), drop 0.101% (VDD)
                   and 0.061% (VSS) of both levels added
=================  ====================================================  =======

3 Fixes that followed
=====================

The tile's bench gained the ``stack_pops`` case and a tile bench under
``[[extra_bench]]`` (``348d693``), which brought the tile's mutants to 27
of 30. The top's configuration lists the register-port crossings and the
core reset into each tile (``ef9fc3e``), and a crossings run on the routed
top then passed 8 of 8. The record row of the top comes from a whole run
with ``--record``. The drop of the top here is fed along every TopMetal2
strap; fed at the strap ends only it reads 0.133% (run
orc_top-05-routed-tile).
