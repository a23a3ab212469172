==========================================
Hand-off run 01: views of the ECO build
==========================================

``make handoff`` (``flow/handoff.mk``, scripts in ``flow/handoff/``) writes
the hand-off set of both levels into ``build/handoff/`` from the kit-update
ECO build. The figures below are those of the clean-clone run of record
signoff-03-one-commit, whose ``make signoff`` ends with this target. Every
stage is keyed on the content of its inputs, and a second ``make handoff``
runs none of them.

1 Files
=======

Table 1 gives the set as ``MANIFEST`` lists it. Work files (keys, logs,
reports, raw constraints) stay in ``build/handoff/work/``, and the manifest
stage fails if a level folder holds a file that the list does not name.

====================================  ============
File                                         Bytes
====================================  ============
``orc_tile/orc_tile.changes.tsv``          762,744
``orc_tile/orc_tile.func.fast.sdc``         73,752
``orc_tile/orc_tile.func.slow.sdc``         73,740
``orc_tile/orc_tile.func.typ.sdc``          73,754
``orc_tile/orc_tile.gds``               33,832,286
``orc_tile/orc_tile.lef``                  142,514
``orc_tile/orc_tile.shift.fast.sdc``        73,875
``orc_tile/orc_tile.shift.slow.sdc``        73,863
``orc_tile/orc_tile.shift.typ.sdc``         73,877
``orc_tile/orc_tile.v``                  4,986,947
``orc_tile/orc_tile_fast.lib``             820,942
``orc_tile/orc_tile_fast.spef``         28,033,722
``orc_tile/orc_tile_slow.lib``             822,919
``orc_tile/orc_tile_slow.spef``         28,014,971
``orc_tile/orc_tile_typ.lib``              823,733
``orc_tile/orc_tile_typ.spef``          28,023,652
``orc_top/orc_top.changes.tsv``            749,788
``orc_top/orc_top.func.fast.sdc``           60,469
``orc_top/orc_top.func.slow.sdc``           60,463
``orc_top/orc_top.func.typ.sdc``            60,470
``orc_top/orc_top.gds``                 69,959,264
``orc_top/orc_top.lef``                    118,462
``orc_top/orc_top.shift.fast.sdc``          60,310
``orc_top/orc_top.shift.slow.sdc``          60,304
``orc_top/orc_top.shift.typ.sdc``           60,311
``orc_top/orc_top.v``                    5,006,971
``orc_top/orc_top_fast.lib``               674,148
``orc_top/orc_top_fast.spef``           30,629,026
``orc_top/orc_top_slow.lib``               655,748
``orc_top/orc_top_slow.spef``           30,607,619
``orc_top/orc_top_typ.lib``                674,887
``orc_top/orc_top_typ.spef``            30,616,396
====================================  ============

The manifest names commit ``2fba882`` with a clean tree, and gives the SHA-256 of
each file. The set holds 32 files and 296,761,927 bytes.

The tile's abstract and timing models are those of the ECO build, on which
the top was placed and which the top's sign-off read. The top's GDS is the
ECO top's merged layout. A KLayout check (``flow/handoff/gds_check.py``)
counted each macro cell's shapes by layer through its whole hierarchy and
compared them with the cell's own layout, and its placements with the DEF:
``orc_tile`` is placed 4 times and equals the ECO tile's GDS, and the 16
SRAMs of the tiles and the 4 of the top equal the kit's.

2 Parasitics
============

The SPEF files are extracted by OpenROAD from the ECO DEF with the ECO's
rules for each corner, as sign-off extracts them, and equal sign-off's
parasitics line for line except for the date, which the stage blanks. The
ECO build's own files come from the router's extraction, which on the same
rules reads a median of 4.4% (top) and 4.9% (tile) more capacitance a net.
Timed with them, the top's worst setup path read 0.629 ns against
sign-off's 0.764 ns, 135 ps outside the tolerance below.

3 Constraints
=============

The project's SDC places each port delay against a register clock pin
(``at_mean_arrival`` of the sign-off command's helper returns ``-clock CLK
-reference_pin PIN``), and both the pin and its arrival differ by corner.
Each mode therefore has one file a corner. For each, the project's SDC is
read on the routed ECO layout with that corner's parasitics alone and
written out, and every delay with a reference pin becomes a plain delay on
the clock: an input delay is its budget plus the pin's late arrival (-max)
or early arrival (-min), and an output delay its budget less it. The files
hold only plain SDC, state ``set_units -time ns -capacitance pF`` and read
without the helper. Table 2 gives the arrivals written.

========  ========  ======  ===========  ===========  ======================
Level     Clock     Corner  Early (ns)   Late (ns)    Mean of registers (ns)
========  ========  ======  ===========  ===========  ======================
tile      clk       slow    1.282181     1.417147     1.349661
tile      clk       typ     0.799589     0.883757     0.841659
tile      clk       fast    0.527939     0.583511     0.555728
top       clk       slow    2.010991     2.222675     2.115833
top       clk       typ     1.232649     1.362402     1.297507
top       clk       fast    0.783898     0.866414     0.825178
top       rp_clk    slow    0.515609     0.569883     0.542732
top       rp_clk    typ     0.322577     0.356532     0.338813
top       rp_clk    fast    0.215157     0.237805     0.224887
========  ========  ======  ===========  ===========  ======================

One file a mode with the literal reference pin was tried and dropped,
because the router's timer and sign-off's take different edges of the
reference arrival for output delays (90 ps apart on the tile's outputs).

4 Timing with the hand-off files
================================

Each level was timed with its hand-off SPEF and SDC alone, setup-side
checks at the slow corner and hold-side checks at the fast corner, in both
modes, each mode and corner in a session of its own, and compared with
sign-off's run of the same DEF. The tolerance is 3 ps, about twice the
largest difference of the two timers on identical parasitics and
constraints, and the stage fails beyond it or when the sign-off report does
not name the DEF's checksum among its inputs.

.. code-block:: text

   timing orc_tile: pass, 16 slacks against build/signoff/orc_tile_eco/report.json (PASS), largest difference 1.61 ps, tolerance 3 ps
   timing orc_top: pass, 16 slacks against build/signoff/orc_top_eco/report.json (PASS), largest difference 1.45 ps, tolerance 3 ps

Table 3 gives the worst slacks of functional mode.

========  ==================  ==============  ==============
Level     Check               Hand-off (ns)   Sign-off (ns)
========  ==================  ==============  ==============
tile      setup, slow         0.584165        0.584301
tile      hold, fast          0.105693        0.105648
top       setup, slow         0.762333        0.763776
top       hold, fast          0.132717        0.132575
========  ==================  ==============  ==============

Pulse width, minimum period, the typical corner, hold at slow and setup at
fast were not compared.

5 The top's abstract and timing models
======================================

The models were written by ``write_timing_model`` on the routed ECO top
with its hand-off SPEF, one corner a session, from the functional SDC
without its ``set_driving_cell`` line. The tiles enter as their ECO models
and the SRAMs as the kit's. Each model has 204 pins (101 inputs, 103
outputs) and 407 timing groups: setup and hold on every input, early and
late clock-to-output on every output, pulse width, minimum period and the
clock tree paths of both clocks. The fast model holds fast delays (``clk``
to ``pt_ready`` from 1.09 ns, against 1.68 ns typical and 2.72 ns slow).

The models leave out every path inside the block, the shift mode
(``scan_en`` and ``scan_mode`` have no arc), hold on the resets, power
(only the supply pins and the area), and the exceptions with ``-to``: the
40 ns bound from ``clk`` to ``rp_rdata`` and the bounds between the two
clocks, so ``rp_rdata`` appears as a plain ``clk`` output.

The abstract is 3,436.80 x 2,290.68 um with 206 pins. The 204 signal pins
lie on Metal2 (23), Metal3 (159) and Metal4 (22), and VDD and VSS have 114
rectangles each on TopMetal2. Obstructions cover the whole outline on
Metal1 to TopMetal2, and every signal pin carries its antenna area.

6 Checks seen to fail
=====================

Each stage was run once on a bad input, in a scratch build:

- Timing, with the ECO build's own SPEF of the top: FAIL on all 16 slacks,
  setup at the slow corner 135 ps off.
- Timing, against a report of another DEF, and with no report: FAIL.
- GDS, on the frozen top's GDS: FAIL, ``orc_tile`` differs from the ECO
  tile's layout.
- SDC, on the project SDC itself: FAIL, not a plain SDC command.
- Views, with the tile's model given for the top: FAIL, wrong cell and pins.
- Manifest, with a stray file in a level folder: FAIL.

7 Not checked
=============

The top has no shift-mode or power view. The tile's models were written on
the router's heavier parasitics and are the ones the top's sign-off used.
