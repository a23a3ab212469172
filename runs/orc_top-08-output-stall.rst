============================================================
orc_top run 08: the label stream held into the output phase
============================================================

A sign-off run of ``signoff/orc_top.toml`` with ``--only
lock,design,bench,coverage,mutants,faults -j 8`` on commit ``90f598e``,
from the sources alone. No RTL, constraint or layout changed: the
configuration gained the second bench ``orc_output_stall_tb``
(``[[extra_bench]]``, tb/README.rst section 1.1) and the fault
``labeler_queue_depth``. The checks that need netlists or layouts were
not run.

1 Why
=====

The design's bench passed all twelve runs on a labeler whose output queue
takes a fourth entry (``SPARE = OUT_DEPTH - 0`` at ``rtl/orc_labeler.sv``
line 327). In a scratch build of that copy the workload run printed
``FIGURE frame_cycles 283341`` against 283,304, and every run ended with
``BENCH PASS``. The fault loses records only when a box or end record is
pushed while three label records wait behind ``lb_data``, which none of
those runs brought about. The second bench does so in every frame.

2 Results
=========

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 54 s
   PASS  coverage     9 of 9 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 334 s
   PASS  faults       1 of 1 items passed, 21 s
   SIGNOFF PARTIAL orc_top (not signed off): 6 passed; not run: gatesim, size, ...

- Coverage: lines 1,614 of 1,614 and branches 549 of 549, and 100% of
  both by the design's bench alone.
- Mutants: 28 of 30 (93.3%) in the default draw and 19 of 20 (95%) in the
  control draw, with survivors 18, 29 and 103, as before the second bench
  joined. The mutant list names none of its runs as the run that caught a
  mutant.
- Fault ``labeler_queue_depth``: "the command exited with 2 and printed
  'label records before the box records'". ``make stall-bench`` on the
  patched copy:

.. code-block:: text

   run cases=two_boxes,big_cluster,seed=1: FAIL (BENCH FAIL), 1.0 s
     FAIL  cycle 1735  23 label records before the box records, expected 26
     FAIL  cycle 1735  record 800c006e09dbf458: expected 4002005009b2f42b
   run cases=overflow_tile,faces_r511,seed=2: FAIL (BENCH FAIL), 0.8 s
   extra bench orc_output_stall_tb: FAIL, 0 of 2 runs passed

On the unpatched RTL both runs of the second bench passed in Verilator
(``make stall-bench``), from three random starts
(``+verilator+rand+reset+2``, seeds 1 to 3) and in the four-state
simulator (first run). ``.ci/run`` passed on a clean clone of ``90f598e``
with an empty HOME in 840 s, with the fault check first.

3 Open
======

- The fault also slows the output phase, by 37 cycles in the workload
  frame of 36 boxes, and no check bounds that phase apart from the frame's
  300,000 cycles.
- Sign-off's bench and gatesim checks run only the design's bench, so the
  second bench runs on the RTL alone (``make stall-bench``, coverage and
  mutants), never on a netlist.
