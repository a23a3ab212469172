======================================================
orc_tile run 01: power grid over the banks, chain ends
======================================================

The first runs of the tile's flow decided two things that the scripts now
hold: how the grid reaches the banks, and where each scan chain ends.

1 Power grid
============

The grid started as Metal1 rails tied to Metal5 straps, with TopMetal1
straps over them and a macro grid of Metal5 straps on each bank. The grid
generator stopped on it three times, each with a different cause.

- Metal1 and Metal5 both run east to west, so a via stack between them
  only forms where a strap lies exactly on a rail. With the straps at an
  arbitrary pitch, whole bands of rails were left without a via and the
  generator stopped on unrepaired channels. The Metal5 straps now sit on
  rails of their own net (52.92 um pitch, VSS on even rows, VDD seven rows
  higher), and the rails between take stacks straight from TopMetal1.
- The core grid ends where the rows end. The leaf banks fill the top of the
  core, so the TopMetal1 straps stopped 20 um below them and the leaf banks'
  grids were cut off. The TopMetal1 straps now run to the die edge, and the
  banks' grids add only Metal5 straps and their vias.
- A strap that reaches the die edge gets a pin only at its end, so the
  supply pins were two small squares a strap. The pin of each TopMetal1
  strap is now drawn over its whole length, since the top feeds the tile
  from TopMetal2 across all of it.

A slot of rows narrower than a TopMetal1 pitch, beside a bank, could get the
straps of one supply only. Such row pieces are now cut with the banks'
halos (``cut_rows -row_min_width 75.6``), and the leaf banks stand exactly two
halos apart.

2 Chain ends
============

The chains were first cut into four columns of flops, each walked south to
north in 20 um bands. Chain 0 then ended on ``u_arb.lf_bm_q[2]``, 2.58 mm
from the pin group in the south-east corner, and its ``scan_out[0]`` missed
the tile's output budget of 1.74 ns:

.. code-block:: text

   scan_out  scan_out[0]  u_arb.lf_bm_q[2]$_DFFE_PP0P_/CLK  output_delay
             slack -379.2 ps, buffers 849.4, wire 690.5, distance 2582.98 um

Each chain now takes every second flop of its walk on the way out and the
rest on the way back, so it starts and ends at the corner of its column
nearest the pins. Table 1 gives the placed timing of the same netlist before
and after.

==============  ===========  =============================
Figure          Before       After
==============  ===========  =============================
WNS (ns)        -0.379       +0.007
TNS (ns)        -0.379       0.000
Worst endpoint  scan_out[0]  scan_in[0] to its first flop
==============  ===========  =============================

The chain walk makes neighbouring flops about two steps of the walk apart,
which costs shift wire but no functional timing. The ends of chain 0 are
still about 1.9 mm from the pins, as its column is the westmost; these wires
are left to timing repair after the clock tree.
