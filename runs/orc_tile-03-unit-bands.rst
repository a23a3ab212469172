===========================================
orc_tile run 03: unit bands along the banks
===========================================

The plan puts the descent logic along the node banks' pin edge and the
scanner along the leaf banks'. This run tried that as placement regions on
the tile RTL as of ``81c4a14``, and the result was worse, so the flow
places the units freely.

1 What was run
==============

To find every cell of a unit by name, synthesis kept the module borders
(each cell then carries its module's path). The scanner's cells were held to
a band 1,629 x 125 um under the leaf banks' halo and the descent's to a band
893 x 63 um over the node banks' halo, each as deep as its cells need at half
density. Table 1 compares the placed timing.

====================================  ======  ======  ======  =========
Netlist and placement                 WNS     TNS     Hold    Cells
====================================  ======  ======  ======  =========
Module borders kept, unit bands       -1.362  -5.846  -0.416  24,262
Module borders kept, free             -0.254  -0.254  -0.684  24,262
Flat, free (kept)                     -0.041  -0.041  -0.632  23,599
====================================  ======  ======  ======  =========

2 Cause
=======

With the bands, the worst path ran from the store's read-slot register
through the store's slot compare and the arbiter's leaf address choice into
``u_arb.lf_addr_q[6]``, at the leaf banks:

.. code-block:: text

   u_store.rslot_q[2][0]  ->  u_arb.lf_addr_q[6]   slack -1.362 ns
   logic 3.86 ns, wire and buffers 2.07 ns, distance 308 um, length 2,771 um

The scanner band took the rows along the leaf banks' pin edge, where the
arbiter's and the store's logic for the leaf ports also have to stand, so
those paths detoured around it. Left free, the placer puts the scanner
beside the pin group, since its records go straight to the output
registers, the descent in the middle of the band, and the contexts around
it. The worst path is then the scanner's distance stage 1 in all three
placements.

Keeping the module borders cost 2.8% more cells and 0.21 ns on that path,
so synthesis stays flat.

3 Not checked
=============

Bands for the descent alone, or for the scanner's first distance stage
alone, were not tried.
