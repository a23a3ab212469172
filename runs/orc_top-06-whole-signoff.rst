===============================================
orc_top run 06: first whole sign-off of the top
===============================================

The whole sign-off command was run on the top of run 05 (``signoff run
signoff/orc_top.toml -j 4``, configuration of ``f7e95de``, routed DEF
``a9e188b3``) while the tile's own whole run was still being written to
another folder. It ended in SIGNOFF FAIL with 26 checks passed. Every
layout, timing, bench and netlist check passed, and the five that did not
came from the configuration, the run's surroundings and the missing record
row, none from the layout. The same layout later passed the whole run of
sign-off run 02.

1 Verdict
=========

.. code-block:: text

   FAIL  crossings    2 of 4 items passed
         fail unlisted/func: 434 crossings with no [[crossing]] entry: u_regs.ack_q (clk) to u_regs.u_ack_sync.meta_q (rp_clk) ...
         fail reset/rst_n: rst_n reaches u_tile0.rst_n, which is no flip-flop ...
   ERROR lvs          12 of 13 items passed
         error inside/orc_tile: nothing shows that this macro is clean
   ERROR drc          2 of 3 items passed, 6715 s
         error run: klayout exited with -9: no output; see .../drc/extra0.log
   FAIL  levels       0 of 1 items passed
         fail orc_tile: no run of its own has judged this GDS
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for orc_top
   figures: bench_frame_cycles=2.833e+05 synth_cells=16003 power_mw=25.455
            setup_slack_ns=1.204 hold_slack_ns=0.055986

Table 1 gives each failing item, its cause and what closed it.

==============  ==============================================  ===========================
Item            Cause                                           Closed by
==============  ==============================================  ===========================
crossings       register-port handshake and the core reset      crossing entries,
                into the tiles not listed                       ``ef9fc3e``
lvs             the tile's clean run was in a folder that the   tile's whole run in its
                top does not search                             default folder (run 02)
levels          the same                                        the same
drc             the extra rules of one tile of the die ran out  run again on a quiet
                of memory beside three other rule-deck runs     machine, 3 of 3 (run 02)
record          no whole run with ``--record`` yet              run 02
==============  ==============================================  ===========================

Without the tile's report the tiles counted with no power, so this run's
25.5 mW is the top's own logic alone.

2 Drop with real feed points
============================

The top's supply pins are its whole TopMetal2 straps, so sign-off feeds the
grid along every strap, and the drop shows almost nothing. The straps run
the full die width and meet the chip's ring at the west and east edges, so
the feed points of a real chip are the two ends of each strap (38 straps a
net, 76 points). Table 2 gives the drop both ways on the layout of run 05,
with each tile at the 21.54 mW of its own run (``--only power,ir`` on a copy
of the configuration with ``[power] sources``).

===================  ===============  =================
Figure               Along straps     Strap ends
===================  ===============  =================
Power, typical       111.6 mW         111.6 mW
Drop on VDD          0.034%           0.139% (1.67 mV)
Drop on VSS          0.034%           0.133% (1.59 mV)
===================  ===============  =================

The worst drop lies in the band near the die centre
(``clkbuf_5_2__f_clk`` at 1283 x 1001 um), at about a tenth of the top's
share of 1.5% a rail.

3 Antennas at the tile edges
============================

The kit's antenna deck, in the stricter form that counts no diode reached
only through a higher metal, found no marker on the top's GDS with the
routed tile inside. The routed tile's abstract now states a diffusion area
on every pin, from the tile's own port diodes, so the 900 diodes that the
top places beside the tile pins protect nothing that the antenna check does
not already see. They stay in the frozen layout.
