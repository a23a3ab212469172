===============================================================
orc_top run 07: extraction by corner and repair on routed wires
===============================================================

The top of run 05 was laid out again from its routed database onward with
the top flow of ``5e1f2a2`` (``make gds-top image-route-top THREADS=4``,
17 s). Stages up to route kept their outputs (``route.odb`` unchanged,
``521ddd34``). The top now extracts each corner with its own rules and
repairs on the extracted wires before fill, so its final report reads
timing on the parasitics that sign-off derives. The routed repair padded
58 hold ends that fell under the 0.1 ns margin, and sign-off's timing
checks pass on the result with +1.211 ns of setup and +0.127 ns of hold.

1 Cause and fix
===============

The final stage extracted the top once with the kit's nominal rules and
read that file at both corners. Sign-off extracts with the same nominal
rules and times the slow corner with 1.12 times the capacitance and the
fast corner with 0.88 times, as its note says:

.. code-block:: text

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

On the merge's worst path (``u_merge.count_q[3][1]`` to
``u_merge.out_entry_q[37]``) the flow therefore read +1.422 ns where sign-off
read +1.204 ns, and hold at the fast corner 10 ps better than sign-off.
The tile flow already wrote one set of rules a corner with
``flow/tile_rules.py``.

The top flow now has a rules stage that runs the same script on the kit's
nominal rules with the tile's spread (slow 1.12, typical 1.00, fast 0.88)
and the capacitance scale of ``constraints/orc_kit.tcl`` (1.00). The final
stage extracts each corner, writes ``final_slow.spef``, ``final_fast.spef``
and ``final_typ.spef``, and reads the slow and fast files with ``read_spef
-corner``. A new stage between route and final, ``flow/top/repair_routed.tcl``,
extracts the slow and fast corners of the routed layout and times them. It
copies ``route.odb`` as it is when setup meets 0.05 ns, hold 0.10 ns and no
slew, capacitance or fanout limit is broken. Otherwise it repairs limits,
setup without moving cells and hold, legalizes the changed cells alone,
destroys the wires of their nets and routes them again incrementally.

2 Routed repair
===============

On the extracted routed layout setup met its margin and hold did not:

.. code-block:: text

   setup worst 1.008 margin 0.050
   hold  worst 0.074 margin 0.100
   hold  worst 0.246 at slow
   hold  worst 0.074 at fast
   limits met

The repair found 58 hold ends under the margin, among them result and
merge registers and the label and scan outputs, and left none:

.. code-block:: text

   [INFO RSZ-0046] Found 58 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   0.074 |   0.000 | res_kind_q\[2\]\[1\]$_DFF_P_/SCD
       final |      62 |     704 |            0 |    +0.1% |   0.136 |   0.000 | u_labeler.box_q\[60\]$_DFF_P_/SCD
   [INFO RSZ-0032] Inserted 704 hold buffers.
   routed repair: 727 cells changed, 1181 nets touched, 26 wires destroyed
   routed repair: 0 antenna violations

Design-rule repair, run with the test controls free, added two buffers
and resized one cell. The detailed route cleared its 206 first-pass
violations in three more passes. Table 1 compares the layout with run 05.

=========================  ============  ============
Figure                     Run 05        This run
=========================  ============  ============
Cell area, no fill         440,304 um2   445,854 um2
Hold cells                 64            768
Hold cell share            0.12%         1.32%
Delay cells among them     6             36
Wire length                2.09 m        2.09 m
Router violations          0             0
Antenna violations         0             0
=========================  ============  ============

The stage was run a second time on its own output, in a scratch folder
with ``repair_routed.odb`` as ``route.odb``. It printed ``routed repair:
margins met, route.odb kept``, and its output has the input's hash
(``533e30a8``).

3 Timing before and after
=========================

Table 2 gives the worst paths of the flow's final report (setup at slow,
hold at fast), of sign-off's timing checks and of the flat check. Before is
run 05 with sign-off's whole run 06, after is this run with ``signoff run
signoff/orc_top.toml --only timing -j 4``, where all eight timing checks
passed.

================  ============================================  ============================================
Figure            Before                                        After
================  ============================================  ============================================
Flow, setup       +1.367 ``pt_valid`` to ``u_intake.ready_q``   +1.015 ``u_merge.count_q[3][1]`` to
                  (+1.422 on the merge path)                    ``u_merge.out_entry_q[37]``
Flow, hold        +0.066 ``res_point_q[2][33]`` to              +0.138 ``u_labeler.cluster_label_q[9]`` to
                  ``res_kind_q[2][1]``                          ``u_labeler.box_q[60]``
Sign-off, setup   +1.204 ``u_merge.count_q[3][1]`` to           +1.211, same path
                  ``u_merge.out_entry_q[37]``, func, slow
Sign-off, hold    +0.056 ``res_point_q[2][33]`` to              +0.127 ``u_labeler.cluster_label_q[10]`` to
                  ``res_kind_q[2][1]``, func, fast              ``u_labeler.box_q[61]``, func, fast
Flat check        +1.261 setup (inside a tile), +0.066 hold     +1.015 setup (merge path), +0.076 hold
                                                                (inside a tile)
================  ============================================  ============================================

Hold at the fast corner agrees with sign-off within 12 ps, as before, and
the flow's report stands above it (+0.139 ns on sign-off's worst path).
Setup turned from 0.22 ns optimistic to 0.20 ns pessimistic on the merge
path. The cell delays follow the loads, and on the path's nets the flow's
slow file is up to 9% heavier than sign-off's. The flow's nominal extraction of
``_03698_`` (``_15462_``, ``nand4_1``) gives 87.1 fF, of which 24.5 fF is
coupling, where sign-off's nominal file gives 80.6 fF with 6.6 fF of
coupling. Over the whole top the nets of sign-off's typical file add up to
332 pF against 339 pF, and their coupling to 118 pF against 188 pF (each
coupling counted at both its nets). The flow's setup figure is thus
0.20 ns short of sign-off's, which triggered no setup repair here.

4 ECO top on the new start
==========================

The kit-update ECO of the top starts from ``build/orc_top/final.odb``, so
``make eco-top THREADS=4`` rebuilt ``build/eco/orc_top`` from this run (the
ECO tile kept its outputs). It replaced 5,099 banned instances, 47 more
than on the earlier start, with the 30 delay cells that the routed repair
added among them. Its final report reads +0.629 ns of setup and +0.143 ns
of hold at the fast corner, against +0.600 ns and +0.136 ns on the earlier
start. The banned-cell check passes
on its DEF, netlist and GDS.

5 Not checked
=============

Sign-off ran on this layout with ``--only timing`` and with ``--only
placement,routing,antenna,equiv,structure``, which all passed. DRC, LVS,
grid, power, IR drop, gatesim and the other checks of a whole run were not
run, so ``build/signoff/orc_top/report.json`` of run 06 no longer matches
the layout. The rebuilt ECO top has had no sign-off run. The typical
corner's file is written but timed only by sign-off, and the flow times the
functional mode alone. The cause of the coupling difference between the
two extractions was not traced.
