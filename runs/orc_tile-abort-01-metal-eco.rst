==================================================
orc_tile abort run 01: metal-only ECO of the abort
==================================================

The frame abort of interface section 6.4 (design review R23, R35, R38
to R40) was made on the spare tile of run orc_tile-spare-01-base by
``make abort-tile abort-top`` with ``THREADS=8`` (commits ``ba8ce9a`` to
``a814c8a``). The RTL change is ``eco/abort/rtl.patch`` on the seed
patch, and it was reviewed before any netlist work (R38 to R40). No
instance was added, moved, resized or removed. Each level was signed off
by a ``--record`` run of ``signoff/orc_tile_eco_abort.toml`` and
``signoff/orc_top_eco_abort.toml``.

1 Mapping
=========

``eco/abort/abort_edit.tcl`` with the edits of ``eco/abort/abort_map.tcl``
finds every register by its RTL name and every other net by query on
the registers' nets, and takes for each edit the nearest free spare of a
usable type. Table 1 gives the edits.

.. list-table:: Edits of the abort
   :header-rows: 1
   :widths: 50 8 42

   * - Edit
     - Bits
     - Spares
   * - ``D = D & ~frame_start`` on ``u_scan.tv_q``, ``bq_wptr_q``,
       ``bq_rptr_q``, ``bq_used_q``, ``hoff_q``, ``sw_act_q``,
       ``u_descend.s1_v_q`` to ``s3_v_q`` and both contexts' ``st_q``
     - 38
     - ``and2_2`` (18) or ``a21o_2`` with B1 left tied (20)
   * - record pop held, at the root of ``res_valid_q``'s next state
       (``_00273_``)
     - 1
     - one ``a21o_2`` between ``_00273_`` and its load
   * - credit count runs on: the pins of its four bits' cones that read
       ``bld_start_q`` in true polarity
     - 4
     - the nearest tie-low nets, no gate
   * - low-active abort
     - -
     - one ``inv_4`` on ``bld_start_q``, eight ``buf_4``

The abort's 39 loads were split in halves across their spread until no
group held more than seven, and each group took the drive-4 buffer
nearest its centre. The first version gave each buffer the seven loads
nearest a first one, which left a group spread over 530 um, and the
record pop's path fell to +0.234 ns at the flow's extraction. With the
halves it is +0.445 ns. The spares used stand 74 um from their register
on average and 195 um at most (``spare_m42_a21o_2_0`` for
``u_scan.hoff_q``), because the scanner's 28 bits draw on the same few
modules. 134 nets were touched, 86 of them old nets whose wires were
destroyed first, and the detailed route ended with 0 violations and 0
antenna violations. The fill stayed in place and no filler stage ran.

.. code-block:: text

   abort edit: 43 edits, 48 spares used, 178 pins connected
   abort edit: 134 nets touched, 86 wires destroyed
   abort route: 0 antenna violations

Table 2 gives the spares used and left.

==============  ===========  ====  ====
Cell            Free before  Used  Left
==============  ===========  ====  ====
``a21o_2``      126          21    105
``and2_2``      126          18    108
``buf_4``       126          8     118
``inv_4``       63           1     62
other types     756          0     756
==============  ===========  ====  ====

2 Timing of the touched paths
=============================

Table 3 gives the worst late slack at the slow corner of the register
groups that the edit touched, before and after, by OpenSTA on each
build's routed netlist and extracted parasitics (``make spares-tight``
with a threshold above the period).

================================  ====  =========  =========
Group                             Bits  Before     After
================================  ====  =========  =========
``u_scan.tv_q``                   6     +2.294 ns  +2.101 ns
``u_scan.bq_wptr_q``              3     +3.653 ns  +3.336 ns
``u_scan.bq_rptr_q``              3     +1.134 ns  +0.923 ns
``u_scan.bq_used_q``              4     +1.055 ns  +0.675 ns
``u_scan.hoff_q``                 11    +1.096 ns  +0.682 ns
``u_scan.sw_act_q``               1     +1.911 ns  +1.576 ns
``u_descend.s1_v_q``              2     +5.136 ns  +4.861 ns
``u_descend.s2_v_q``, ``s3_v_q``  4     +7.533 ns  +5.916 ns
contexts' ``st_q``                4     +3.787 ns  +3.562 ns
``u_scan.credit_q``               4     +5.154 ns  +4.075 ns
``res_valid_q``, ``res_kind_q``   3     +4.063 ns  +3.049 ns
``res_point_q``                   48    +0.585 ns  +0.444 ns
================================  ====  =========  =========

The binding path after the edit runs from ``bld_start_q`` through the
root inverter, a branch buffer and the pop's ``a21o_2`` into the old
fan-out of the pop and on to ``res_point_q[18]``. Every touched group
keeps more than 0.44 ns. Sign-off's figures are in section 4.

3 Proof
=======

The routed netlist was proved equal to the patched RTL by ``make
abort-tile-equiv``. The spare tile's netlist against the same RTL ends
NOT-EQUIVALENT with a refuted difference, so the proof sees the change
(``make abort-tile-unequal``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)
   equiv verdict: NOT-EQUIVALENT (exit 1), 1 difference(s) refuted
   equiv verdict: the designs differ at u_arb.g_bank[0].u_node.u_macro.A_REN in frame 8
   equiv verdict: pass, unequal expected

Against the spare tile, the placement changes are none, and the
connection changes are 170 instances, each a spare or a pin that a
spare now drives (or that moved to a spare tie net). The top's DEF is the
spare top's, with no changed instance:

.. code-block:: text

   changes: 0 of 30400 instances (0.00%), bound 0.00%: pass
   changed instances 170: 91 spares, 79 at a spare's connection, 0 others
   changed instances 0: 0 spares, 0 at a spare's connection, 0 others

``make abort-bench`` ran ``+test=build_abort`` (770 cases) on the
patched RTL and on this netlist, both BENCH PASS, and on the seed
netlist, which fails 421 cases as expected.

4 Sign-off
==========

Sign-off's frozen comparison of the tile holds placement and base layers
against the spare tile, which is the metal-only proof:

.. code-block:: text

   pass pins: 0 changes
   pass pin_order: 0 changes
   pass clock_tree: 0 changes
   pass placement: 0 changes
   pass base_layers: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=150

A first configuration also listed Metal1 to TopMetal1 under ``layers``,
read as the layers that may change. Sign-off reads that list as layers
that must not change and failed 11 items on them; the list was dropped,
since base layers kept is the metal-only claim. Table 4 gives sign-off's
figures.

==============  ==========  ==========  =========  =========
Figure          Spare tile  Abort tile  Spare top  Abort top
==============  ==========  ==========  =========  =========
Setup, slow     +0.582 ns   +0.531 ns   +0.760 ns  +0.760 ns
Hold            +0.109 ns   +0.109 ns   +0.133 ns  +0.133 ns
Power, typical  21.81 mW    21.82 mW    112.93 mW  112.96 mW
Verdict         PASS, 30    PASS, 31    PASS, 31   PASS, 31
==============  ==========  ==========  =========  =========

The abort tile's worst path is the record pop's: ``bld_start_q``, the
root inverter (259 fF over eight branches, 0.49 ns), the branch buffer,
the pop's ``a21o_2`` and the old fan-out of the pop to
``res_point_q[18]``, at +0.531 ns against +0.583 ns on the input ports of
the spare tile. The tile's hold is unchanged, since every new path starts
at a register and passes two spares. The abort top keeps the spare top's
netlist, logic and clock tree, and its figures move only through the
tile's views. Both monitor faults were caught (``faults``, 2 of 2), and the
tile's mutant score by its own bench is 90% (27 of 30) against 86.7%
before, since ``+test=build_abort`` now sees the pipeline's valid bits.

5 Own checks
============

``make checks-abort`` ran the abort bench and the checks of the spare
build on the abort build. Flat timing gave +0.445 ns setup and +0.137 ns
hold, hold buffers stayed at 3.85% and 2.58%, the drop of both levels at
0.089% on VDD and 0.063% on VSS, and scan shift, the four-state check,
every tile-port run, the macros, the spare check in its used mode (51 of
the tile's 1,701 spare cells used: 21 ``a21o_2``, 18 ``and2_2``, 8
``buf_4``, 1 ``inv_4`` and 3 tie cells that gained a load) and the
changed-instance check passed. The first run of the targets came before
the top's sign-off report existed and failed on the missing drop figure,
as it should; run again with the report, it passed.

``make handoff`` then wrote the abort build's set into
``build/handoff/``, with the changed-instance lists against the spare
base and both spare lists, and the grade's set as before. Timed with its
files alone, each level gave sign-off's 16 slacks within 1.72 ps (tile)
and 1.45 ps (top), against a tolerance of 3 ps.
