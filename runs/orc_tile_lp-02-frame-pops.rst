==================================================
orc_tile_lp run 02: a case for the stack frames
==================================================

Three sign-off runs of ``signoff/orc_tile_lp.toml`` with ``-j 8`` on the
layout of run orc_tile_lp-01-gated, unchanged, after the case
``frame_pops`` was added to the design's bench. Only the bench's runs
changed, so the figures of ``runs/signoff.csv`` stand (the record check
passed in all three).

1 Why
=====

The ``--record`` run of run 01 caught 25 of 30 mutants of the default
draw, one short of the bar. Survivor 29 is bit 2 of ``level_q`` stuck at 0
in the compare with 13 of context 1's frame enables, so that the
second context never loads its level-13 frame. It was found in the
mutant build's netlist (the compare is Yosys's ``$eq`` with ``4'hd``). The
bench missed it because every point that such a query loses has other
neighbours, whose queries find it. ``frame_pops`` (``model/gen_cases.py``)
puts 42 groups in tile 0, six for each level from 8 to 14. In each, a
tail is its gate's only neighbour, only a pop of that level's frame
reaches it, and its own query comes after the gate's cluster, so a lost
pop leaves it a cluster of its own. Run on the mutant build of the
sign-off run, it failed with mutant 29 on::

   FAIL  cycle 25287  cluster 0 closed with 7 label records, expected 10

and passed without it. It passed on the 1.3 and derivative RTL (the mutant
builds of ``orc_tile_eco_abort``, ``orc_tile_lp`` and ``orc_top_lp``), and
``make lp-trace LP_TRACE_RUNS=tile_top/test=directed,cases=frame_pops``
found equal traces (lb_data 499 and rp_rdata 33 compared cycles). The
existing case files are unchanged (``test_cases_are_current``).

2 Runs
======

.. list-table:: Sign-off runs of the derivative tile
   :header-rows: 1
   :widths: 14 14 72

   * - Commit
     - Flags
     - Outcome
   * - ``b51193d``
     - ``--release``
     - SIGNOFF FAIL. ``design`` failed: the case was a thirteenth run, and
       the design's bench may have twelve. ``mutants``: 24 of 30 by the
       design's bench; 29 was caught, and 4 and 28, caught before by the
       tile's own bench only, count no more at a release.
   * - ``203a79a``
     - plain
     - SIGNOFF FAIL on two items, both answered in the next commit:
       ``lock`` (the cases README, a locked file, had been edited; it is
       back to its locked text) and the pending mutant row, which went
       unused because the draw passed: 26 of 30 caught (86.7%), 80.0% by
       the design's bench alone, control draw 95.0%.
   * - ``2769bf8``
     - ``--release``
     - SIGNOFF FAIL, 31 passed, failed ``mutants``, the listed row of
       ``signoff/pending``. Default draw 24 of 30 by the design's bench
       (2 proved equivalent, 1 set aside), control draw 95.0%.

Survivors at the release bars: 1, 3, 4, 5, 7 and 28 (``tb/README.rst``
section 4.5). Every other check passed at the release bars, with the
figures of run 01: power 10.698 mW, setup +0.525 ns, hold +0.055 ns.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1128 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL orc_tile_lp (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

3 What limits it
================

At a release the bar counts the design's bench only, which reaches the
tile through the top. Mutant 4 acts only when a frame start meets an
open descent, which the top never makes (interface section 6.2, design
review R23). Mutant 28 acts at every frame start but showed at no port
in the design's bench, and why was not traced. The other four survivors
change cycles or load values already held. A test that reached 28 would
leave 25 of 30, one short. The derivative's top stays at ``levels`` while
its tile is not signed off, and was not run again.
