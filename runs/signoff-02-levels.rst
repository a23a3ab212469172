==========================================
Sign-off run 02: both levels pass
==========================================

The whole sign-off command was run on the tile and then on the top, each
into its default folder, so that the top's levels check read the tile's
report (``signoff run signoff/orc_tile.toml -j 8``, then ``signoff run
signoff/orc_top.toml -j 8 --record``, configurations of ``02e8efb``). The
layouts are the routed tile of run orc_tile-06-route and the top of run
orc_top-05-routed-tile. Both ended in SIGNOFF PASS, with the lock compared.
The top's figures were written to ``runs/signoff.csv`` by this run.

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS orc_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   figures: synth_cells=17150 power_mw=21.535 setup_slack_ns=0.65082 hold_slack_ns=0.075708

   SIGNOFF PASS orc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  crossings    8 of 8 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1004 s
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   figures: bench_frame_cycles=2.833e+05 synth_cells=16003 power_mw=111.59
            setup_slack_ns=1.204 hold_slack_ns=0.055986

2 What changed since run 01
===========================

Table 1 gives the items that failed or stayed open in the clean-clone run
01 and what closed each.

=================  =======================================  ==================
Item               Fix                                      Commit
=================  =======================================  ==================
tile mutants       case ``stack_pops`` and the tile bench   ``348d693``
                   under ``[[extra_bench]]``, 27 of 30
top crossings      register-port handshake and the core     ``ef9fc3e``
                   reset into each tile listed
top record         row of the top written by ``--record``   this run
top levels         the tile's whole run PASS                this run
=================  =======================================  ==================

3 Not covered
=============

The notes of the top's run name what sign-off does not look into: the
tile and the SRAMs are black boxes in the top's DRC and LVS (the tile
passed both at its own level), density rules were not run, and the
equivalence of the netlist with the RTL holds ``scan_en`` and
``scan_mode`` at 0. Three of the top's mutants survive and are explained
in ``tb/README.rst``. At a release, extra benches do not count, and the
tile's mutant score would be 24 of 30 against 26. A first tile run of this
series was lost when its folder was emptied by another run at 03:00, and
was repeated.
