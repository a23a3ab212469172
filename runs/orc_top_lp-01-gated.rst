==================================================
orc_top_lp run 01: the clock-gated top
==================================================

The low-power top was laid out afresh from synthesis by ``make lp-top``
with ``THREADS=8`` on the derivative's RTL (commits ``db9099f`` and
``52de4eb``), with the views of the tile of run orc_tile_lp-01-gated, and
signed off by a ``--record`` run of ``signoff/orc_top_lp.toml``, whose
tile macro names that tile's report. ``make checks-lp`` then ran on both
levels.

1 Two faults of the first layout
================================

The first top run (not recorded) stopped at two checks, and Table 1 gives
them with the change that followed.

.. list-table:: Table 1. Faults of the first top layout
   :header-rows: 1
   :widths: 40 60

   * - Seen
     - Change
   * - ``rtl`` ERROR: sign-off's RTL reader left ``$mem_v2`` cells, since
       the merge entries, spare records and frontier buffer, each entry on
       a clock of its own, read as one memory with several write clocks
     - the three arrays are packed (``52de4eb``), so that each entry is a
       register; synthesis and the bench are unchanged
   * - ``electrical`` FAIL, ``port_buffers``: ``rp_rst_n`` met the port
       synchronizer's flops with no buffer, because the repair after the
       tree had taken out the port's buffer
     - the tree stage holds every input port's buffer and net as built
       (``flow/top/lp_cts.tcl``, 97 ports)

2 Result
========

Sign-off passed 30 checks and ended SIGNOFF OPEN, since its ``levels``
check finds the tile OPEN on its listed mutant miss. Table 2 compares the
top with the 1.3 hand-off top (runs orc_top_eco_abort and orc_top_lp).

=========================  ===================  ===================
Figure                     1.3 hand-off         Derivative
=========================  ===================  ===================
Block power                112.96 mW            55.10 mW
Tiles' part, 4 x           87.27 mW (21.82)     42.79 mW (10.70)
Top's own part             25.70 mW             12.30 mW
Top's clock tree           7.73 mW              4.75 mW
Top's flops                17.70 mW             7.41 mW
Setup, slow                +0.760 ns            +0.901 ns
Hold, fast                 +0.133 ns            +0.111 ns
Cell area                  540,718 um²          480,522 um²
Flops behind gates         262 of 4,232         2,556 of 4,232
Clock skew (sign-off)      0.2465 ns            0.326 ns
Hold buffers               2.58%                7.25%
Static IR drop, both       0.089% / 0.063%      0.066% / 0.060%
Mutants (control)          93.3% (95%)          90.0% (95%)
=========================  ===================  ===================

The block goal of 96.0 mW is met with 40.9 mW to spare, and the top's
own part comes to 12.30 mW against its budget of 22.0 mW (R43). The tiles'
part is sign-off's own: it counts each tile at the 10.698 mW of the
report that the tile macro names.

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  goals        3 of 3 items passed
   OPEN  levels       0 of 1 items passed
           fail orc_tile: build/signoff/orc_tile_lp/report.json says OPEN [open: listed at the block's level]

Table 3 gives the gated groups before and after (``make power-breakdown``
on the two runs).

=====================  =====  ========  ==========
Group                  Flops  1.3 (mW)  Derivative
=====================  =====  ========  ==========
T1 merge entries       1,920  8.915     0.042
T2 merge output        62     0.291     0.026
T3 spare records       192    0.746     0.017
T4 frontier buffer     120    0.454     0.011
=====================  =====  ========  ==========

3 Hold and skew
===============

The tree stage found the ``clk`` registers within 0.141 ns of each other,
inside the top's 0.25 ns, with the gated ones up to 45 ps behind the free
ones. Before repair the top then had 395 hold misses, worst -0.784 ns at
the tree, against +0.052 ns for the 1.0 top, and the repair took 1,904
buffers, 7.25% of the cell area. By the loads of the final hold cells,
845 sit on scan data inputs and 296 on data inputs of the merge entries,
which load from the result input registers on the free clock and, in
shift, from free neighbours. The share stays under the bound of 10%. A
tree that brought the gated branches to the free registers' arrival
would give most of it back; that was not tried. Sign-off reads 0.326 ns
of clock skew, against 0.2465 ns in 1.3, with no bar on it.

4 Own checks
============

``make checks-lp`` (26.7 minutes at 4 threads) passed every step but the
targets, which ran before this run's report existed; ``make targets-eco``
with the derivative's settings then passed.

.. code-block:: text

   flat timing: pass, worst setup +0.801 ns (func, slow_1p08V_125C), worst hold +0.058 ns (func, fast_1p32V_m40C)
   scan orc_tile: pass
   scan orc_top: pass
   xcheck netlist: pass
   tile ports top: pass
   capacity: 0 of 14 groups short, 0 tight bits without a gate: pass      (tile, 65 modules)
   capacity: 0 of 2 groups short, 0 tight bits without a gate: pass       (top, 70 modules)
   gated share orc_tile: pass, 2303 of 3614 clocked flops (63.7%) behind 60 gates
   gated share orc_top: pass, 2556 of 4232 clocked flops (60.4%) behind 41 gates
   abort bench rtl: pass, BENCH PASS as expected, 770 cases
   abort bench release_1_3: pass, BENCH PASS as expected, 770 cases        (the derivative's tile netlist)
   lp-hold: PASS, 58 of 58 runs pass
   trace: 28 passed, 0 failed
   utilization     top core           50.9 %       52.0 %, held to 50 to 54 %     pass
   hold_buffers    orc_tile           3.87 %       under 10 % of cell area        pass
   hold_buffers    orc_top            7.25 %       under 10 % of cell area        pass
   targets: pass

The top starts at 50.9% of its core against 52.3% in 1.3, since its
logic is 13.8% smaller in the same outline. ``make handoff-lp`` then
wrote the derivative's set in ``build/handoff_lp/``, and timed with its
files alone it gave sign-off's slacks within 1.27 ps (tile) and 1.03 ps
(top), against a tolerance of 3 ps. No uninterrupted ``make signoff``
with the derivative in it has been run.
