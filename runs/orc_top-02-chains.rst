=============================================
orc_top run 02: scan chains of the top level
=============================================

Chains 0 to 15 pass through the tiles and are wired in the RTL. The top's
own 4,232 flops are stitched by the placement stage after global
placement (``flow/top/chains.tcl``): the clk flops are walked west to east
in 20 um columns, turning at each, and dealt in turn to chains 16, 17 and
18, so that each chain starts at the scan inputs on the west edge and ends
at the outputs on the east edge. The 33 rp_clk flops form chain 19. A
synchronizer's first stage is put straight ahead of its second, so none
drives anything else and no chain ends on one.

1 Test controls
===============

The first try freed scan_en and scan_mode for the repairs, as the tile flow
does. Two faults followed, both shown by the placed timing of Table 1.

- The reset synchronizers' bypass made rst_n a timed path to every reset
  pin, and the recovery check at ``u_query.send_owner_q[3]`` missed by
  0.48 ns. That path exists only in test, where resets come straight from
  the port.
- Timing repair put one buffer of the scan_en tree 2.8 mm east of the eight
  intake flops it drives (``rebuffer5033``, 0.55 pF), and their SCE pins
  saw a slew of 2.63 ns against 2.51.

The case analysis of the constraints now stays, and design-rule repair
buffers the two nets with ``-case_ports``. A second design-rule repair
follows timing repair.

=========================  =========  ==========
Figure                     Freed      Held, -case_ports
=========================  =========  ==========
WNS (ns)                   -0.482     +0.610
TNS (ns)                   -1.904     0.000
Hold (ns)                  -0.627     -0.642
Slew and load violations   8          0
=========================  =========  ==========

These are the module-path netlist with zones, at the slow corner, from
placement estimates. The stitched netlist of the make flow gave +1.163 ns.

2 Shift
=======

The placed netlist (``build/orc_top/place.v``) with the tile's placed
netlist passed the project's scan shift simulation:

.. code-block:: text

   chain 16  length  1400  0 of 1464 bits wrong
   chain 17  length  1399  0 of 1465 bits wrong
   chain 18  length  1400  0 of 1464 bits wrong
   chain 19  length    33  0 of 2831 bits wrong
   SCAN PASS 20 chains

Shift-mode timing and hold at either corner were not run. Global routing
of the zoned run left 44 gcell edges over the adjusted capacity by 47
tracks, all with free tracks, with a worst slack of +0.496 ns on its
parasitics.
