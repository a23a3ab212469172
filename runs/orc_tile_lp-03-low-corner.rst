====================================================
orc_tile_lp run 03: a frame start after a core reset
====================================================

A sign-off run of ``signoff/orc_tile_lp.toml`` with
``--only design,bench,coverage,mutants``, on the layout of run
orc_tile_lp-01-gated, unchanged, after the case ``low_corner`` and a
core-reset run on it joined the design's bench (commits ``873816d`` and
``0526a3c``). Only the bench's runs changed. The release run of this
configuration is part of record signoff-07-release-1-4.

1 Why
=====

Survivor 28 of the default draw sets the scanner's stage-2 valid at a
frame start instead of clearing it. The stage tags load in every cycle,
so an idle scanner holds a point token of context 0 and slot 0 in stage
2, and the mutant sends that token down again. The token tests the word
that leaf bank 0 last returned against context 0's centre. After a
finished frame that word is claimed, which is why no directed run showed
it. A core reset clears the centre to code 0, the point (-32768, -32768,
-32768), and the radius to 64, while the read register reloads the
macro's last output, often an unclaimed point if the reset came during
clustering.

``low_corner`` (``model/gen_cases.py``) places 200 points of tile 0 within
64 of that corner, at radius 4 and MIN_POINTS 4 (124 clusters, 8 boxes).
In ``+test=reset_core +cases=low_corner,overflow_tile`` the mutant claims
slot 0 at the frame start after the reset in clustering and returns an
old point:

.. code-block:: text

   FAIL  cycle 65113  u_tile0_ports.unnamedblk1: record kind 0 slot 0 point 000000000e4c: slot does not hold the point
   FAIL  cycle 65480  record 000080098008800e: label record not expected
   check frame single point                   FAIL  2 labels, 1 clusters, 0 boxes, 382 cycles

On the mutant build of sign-off's run of commit ``a679de8`` the run
failed with mutant 28 on and passed without it at seeds 3, 7, 11 and 19.
It was added with seed 7. To stay within sign-off's twelve runs, the
directed runs of ``box_edges,late_entries,sweep_expanded`` and
``sweep_tails,node_limit,frame_pops`` became one run of 548,793 cycles.
``make lp-trace`` found equal traces on both new runs, and the existing
case files are unchanged (``test_cases_are_current``).

2 Result
========

The run ended SIGNOFF FAIL on the pending row alone, which a plain run
reports as unused once the draw passes.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 94 s
   PASS  coverage     4 of 4 items passed, 108 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 99.0% by the design's own bench alone, which is what binds at a release
   FAIL  mutants      2 of 3 items passed, 623 s
           fail pending/all: nothing fails under the pending row orc_tile_lp:mutants:all: remove the row
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

Table 1 compares the default draw with run 02.

.. list-table:: Default draw of the derivative tile
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 02 (``2769bf8``)
     - Run 03 (``0526a3c``)
   * - Caught by both benches
     - 26 of 30
     - 26 of 30
   * - Caught by the design's bench
     - 24 of 30 (80.0%)
     - 25 of 30 (83.3%)
   * - Survivors at the release bars
     - 1, 3, 4, 5, 7, 28
     - 1, 3, 4, 5, 7

3 What limits it
================

The release bar is 85%, so the design's bench is one mutant short.
Mutant 4 acts only when a frame start meets an open descent, which the
top never makes (interface section 6.2, design review R23). Mutants 1 and
7 cost build steps and descents only. Mutants 3 and 5 are of the kinds
that sign-off's rule sets aside (a clock gate's test pin, a read that no
output uses), but its analysis of 1, 3, 5 and 7 stopped undecided at its
CPU limit (``mutants/proofs/spread3.log`` and ``spread5.log`` end in the
middle of a frame of the proof). A run with ``patience = 10`` gave the
same limit, so the configuration keeps 3. The row of ``signoff/pending``
stays.

4 Own check of survivors 3 and 5
================================

Each of the two was applied by hand to a copy of ``build/lp/src``, in
bank 0 of every tile, and the port traces of the copy were compared with
those of the 1.3 RTL over every bench run. The edits were these:

.. code-block:: text

   3: orc_tile_arb.sv, u_node_read_gate   .scan_en (b == 0 ? !scan_en : scan_en),
   5: orc_tile_arb.sv, u_leaf             .ren  (b == 0 ? 1'b1 : lf_ren_q[b]),

   make lp-trace LP_TRACE_THREADS=3 LP_TRACE_SRC=COPY/src LP_TRACE_OUT=COPY/trace

Both ended ``trace: 30 passed, 0 failed``, after the comparison's
self-tests passed. Neither mutant changed a control output in any
compared cycle or a data output under its valid, on any run. That is a
simulation over the bench's runs, not a proof, so it does not stand for
sign-off's set-aside rule.

