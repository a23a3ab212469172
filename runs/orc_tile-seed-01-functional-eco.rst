================================================
orc_tile seed run 01: functional ECO of the seed
================================================

The fix of the seed hazard (design review R19, R21) was applied to the
routed kit-update tile, the hand-off of release 1.0
(``build/eco/orc_tile/final.odb``), by ``make seed-tile`` on commit
``ee5812c``, with ``THREADS=8``. The RTL change is ``eco/seed/rtl.patch``.
In the cycle in which a seed search claims its slot, the seed and no-seed
tokens behind it, from issue to stage 5, leave the scanner's pipeline.
No new synthesis or floorplan of the tile was run. The sign-off of the
result is record signoff-04-release-1-1.

1 Edit
======

``eco/seed/seed_edit.tcl`` finds every net and register by the name the
synthesis gave it and adds 14 cells. A ``nor3_1`` and an ``and4_1`` form
the seed hit from ``tv_q[6]``, ``tk_q[6]``, ``sd_act_q`` and
``t6_claimed_q``. For each stage s from 1 to 6, a ``nand2_1`` of the hit
and bit 2 of the token kind behind it, and an ``and2_1`` of that and the
old data net, feed ``tv_q[s]``. Bit 2 of the kind at issue is read at the
data pin of ``tk_q[1][2]``. The cells started at the centre of their
drivers, and the legalizer moved only them, by 5.7 um at most, with every
other cell locked. Their 32 nets were routed again from incremental
guides, 18 of them old nets whose wires were destroyed first. Global
routing used 0.04% of its resources with no overflow, and the detailed
route ended with 0 violations and 0 antenna violations.

2 Repair and timing
===================

The routed tile was extracted with the kit-update rules and repaired as
the kit-update ECO does. Repair found no setup or hold violation. It
resized 2 buffers and added 28 hold buffers at endpoints whose hold
slack lay under the 0.1 ns margin, none on the new cells' paths. Table 1
gives the router's own figures at each stage and sign-off's figures of
both tiles.

=================================  ==========  ==========  ==========
Stage                              Setup (ns)  Hold, slow  Hold, fast
=================================  ==========  ==========  ==========
Kit-update tile, router            +0.586      +0.309      +0.107
Edit, global route estimates       +0.575      +0.287      +0.109
Routed, before repair              +0.585      +0.309      +0.107
Final, router                      +0.582      +0.315      +0.107
Kit-update tile, sign-off          +0.584      -           +0.106
Seed tile, sign-off                +0.583      -           +0.107
=================================  ==========  ==========  ==========

3 Changed instances and proof
=============================

Against the kit-update tile, ``changes.tsv`` lists 44 of 28,655
instances (0.15%, bound 1%): the 14 cells of the edit, 28 hold buffers
and 2 resized buffers. Fill cells are not counted. The top's list against
the kit-update top is empty. The routed netlist was proved equal to the
patched RTL by ``make seed-tile-equiv``. The same proof with the
kit-update tile's netlist in its place ends NOT-EQUIVALENT and names the
data net of ``u_scan.tv_q[2]`` as the suspect, which shows that the proof
sees the change.

.. code-block:: text

   changes: 0 replaced, 2 resized, 42 added, 0 removed, 0 moved
   changes: 44 of 28655 instances (0.15%), bound 1.00%: pass
   Verdict: EQUIVALENT (exit 0)

The abstract of the seed tile equals that of the kit-update tile byte for
byte. Its three timing models differ in their delays only.

4 What went wrong on the way
============================

The first edit named each new net after its cell. The netlist reader of
sign-off refuses a cell and a net of one name, so equivalence, structure,
crossings and frozen could not run, and the parasitics check missed the
13 new nets. The nets are now named ``sd_*`` and the cells ``seed_eco_*``.

The frozen check refuses a start that is the final layout itself, and the
top's DEF is that of the kit-update top byte for byte. The top's
configuration therefore compares with the kit-update top's netlist
(ports, netlist, logic, clock tree), and ``make seed-top`` lists the
changed instances against its DEF, which gives 0.
