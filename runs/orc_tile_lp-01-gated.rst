==================================================
orc_tile_lp run 01: the clock-gated tile
==================================================

The low-power tile was laid out afresh from synthesis by ``make lp-tile``
with ``THREADS=8``: the 1.3 RTL with the derivative's patches
(``lp/*.patch``, commits ``db9099f`` and ``52de4eb``), the kit update's
settings from the first step, the 1.1 outline, pins and macro places, and
the flow of ``flow/lp.mk`` (commit ``6556911``). It was signed off by a
``--record`` run of ``signoff/orc_tile_lp.toml``. The measures and their
reasons are in specification section 13, and their review in design
review section 6 (R41 to R49).

1 Before the gates
==================

The same flow on the ungated 1.3 RTL was run first, to see the flow's own
part. Its sign-off gave 21.66 mW (1.3 hand-off 21.82 mW), setup
+0.509 ns and hold +0.038 ns, so a fresh layout alone saves nothing worth
having and the power had to come from the RTL.

The first gated layout failed sign-off's netlist runs from random starts
(22 of 24 runs, "label record not expected"), while every RTL run passed.
A random-start RTL run of the same test failed too, and bisection put it
in the merge's gates. The tile's sign-off runs the top bench with the
bench's own copy of the 1.3 top, which instantiates ``orc_merge`` and
``orc_frontier`` without the new ``scan_en`` port. That input then took
the random start value, held the gates open, and every merge entry
loaded at every edge. The port now defaults low (``52de4eb``), and the
runs pass.

2 Layout
========

Placement left the gates where synthesis logic pulled them, up to 220 um
from their registers (a stack-level gate whose 24 registers span 387 um).
The tree stage moves each gate to the register nearest the mean place of
its own, here all 60, to within 4.3 um, before the tree is built. Each gate
then drives one buffer, and the tree stage's check found the registers'
arrivals within 0.078 ns, gated and free together.

.. code-block:: text

   free registers                                         1311          1.470 to 1.547
   gated registers                                        2303          1.476 to 1.548
   register arrival spread                              0.078 ns

Table 1 gives the flow's figures at each stage, at the slow corner with
OCV and uncertainty.

=================  ==================  ===================
Stage              Setup               Hold
=================  ==================  ===================
Placement          +0.779 ns           -
Clock tree         +0.604 ns           -
Repair             +0.490 ns           +0.100 ns (fast)
Final, flow        +0.532 ns           +0.058 ns (fast)
Sign-off           +0.525 ns           +0.055 ns (fast)
=================  ==================  ===================

The spare stage placed 63 lattice modules and 2 more for capacity: the
placed timing listed 309 registers under 1.4 ns in 19 groups, and after
the fill no group was short.

.. code-block:: text

   modules                      65
   modules added for capacity   2
   tight registers              309
   tight groups short           0

3 Result
========

Sign-off passed every check but the mutant bar (SIGNOFF FAIL, 30 passed).
Table 2 compares the tile with the 1.3 hand-off tile (runs
orc_tile_eco_abort and orc_tile_lp).

=========================  ==================  ==================
Figure                     1.3 hand-off        Derivative
=========================  ==================  ==================
Power                      21.82 mW            10.70 mW
Clock tree                 5.94 mW             3.71 mW
Flops                      15.22 mW            6.41 mW
Setup, slow                +0.531 ns           +0.525 ns
Hold, fast                 +0.109 ns           +0.055 ns
Cell area                  482,866 um²         407,108 um²
Flops behind gates         332 of 3,681        2,303 of 3,614
Clock skew (sign-off)      0.125 ns            0.125 ns
Hold buffers               3.85%               3.87%
Static IR drop             0.051%              0.026%
=========================  ==================  ==================

Table 3 gives the gated groups' flops and their power before and after
(``make power-breakdown`` on the two runs).

==========================  =====  ========  ==========
Group                       Flops  1.3 (mW)  Derivative
==========================  =====  ========  ==========
G1 record FIFO              480    2.223     0.087
G2 stack frames             768    3.528     0.117
G3 bucket queue             184    0.781     0.015
G4 leaf write data          96     0.575     0.028
G5 bank read data           154    0.649     0.093
G6 store build registers    253    1.206     0.150
G7 result port              60     0.289     0.004
==========================  =====  ========  ==========

.. code-block:: text

   PASS  power        3 of 3 items passed
   PASS  goals        2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The goal of 18.5 mW is met with 7.8 mW to spare. The mutant bar is missed
by one mutant, and the miss stands in ``signoff/pending``. The survivors
change cycles or test mode only: a skipped-child flag and a box corner
bit that cost descents (1, 7), a gate's test enable inverted, which holds
the node read gate open in function mode where its registers load what
they hold (3), ``A_REN`` high during writes, which reaches only a read
register whose gate is closed (5), and an enable bit of context 1's stack
frames stuck, which costs descents unless a box spans two children at
levels 4 to 7 with both contexts busy (29). Eight more runs of the
bench's tests and cases did not reach 29. The control draw passed. The
1.3 survivors 21 and 102, in the label field, no longer exist.

``make checks-lp`` ran on this tile with the top of run
orc_top_lp-01-gated (see there).
