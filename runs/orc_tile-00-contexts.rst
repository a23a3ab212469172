=============================================
orc_tile run 00: query contexts at first synthesis
=============================================

The number of query contexts in a tile is the sizing parameter of the
design, accepted from 2 to 6 and set at the first synthesis to bring the
tile nearest its estimate of 17,000 cells. The tile RTL of ``81c4a14`` was
synthesized at 2, 4 and 6 contexts with the tile's functional constraints
and the project's synthesis script, each from a copy of the package with
the value changed (3 threads each, side by side).

Table 1 gives the counts. Cells include the buffers of synthesis and the
four SRAMs, and slack is the synthesis estimate by fan-out.

========  ======  =====  ==========  ==========
Contexts  Cells   Flops  Area (um2)  Slack (ns)
========  ======  =====  ==========  ==========
2         16,911  3,457  748,846     -0.378
4         23,681  4,789  861,164     -0.290
6         29,732  6,121  967,979     -0.243
========  ======  =====  ==========  ==========

Each context costs about 3,000 cells and 670 flops (its box, centre and a
descent stack of one frame per level). Two contexts bring the tile nearest
17,000, so the package sets ``QUERY_CONTEXTS`` to 2 from this run on.

The reference frame then has to meet the throughput target at 2 contexts.
The top's RTL harness measured 283,300 cycles at 2 contexts and 205,409 at
4 on the same RTL, against 300,000 for the reference frame and 500,000 at
2 contexts, so the margin on the 300,000 bound is 5.6%. A pipeline stage
added later on the descent or the scanner eats into it and must be checked
against the workload run.
