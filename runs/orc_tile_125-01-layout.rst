===================================================
orc_tile_125-01-layout: the 125 MHz tile
===================================================

The tile of the grade was laid out afresh from synthesis by
``make grade-tile`` (``flow/grade.mk``): the RTL of release 1.1 (the
patched copies of the seed ECO), the kit update's settings from the first
step (``eco/orc_kit_update.tcl``: no delay gate, no drive-1 AOI or OAI,
Metal2 to Metal5 at 110% capacitance), the grade's constraints
(``constraints/orc_tile_125.*.sdc``, 8.00 ns), and the die and rows of the
1.1 floorplan read from ``build/orc_tile/1_0_outline.def``. The clock
tree takes buffers of drive 4 and more, and the reset is built as a tree
before the clock tree (``flow/tile_cts_125.tcl``, ``flow/reset_tree.tcl``).
The figures below are those of the layout of commit ``b432cd2`` and its
sign-off runs, which the --record run repeated unchanged.

1 Start
=======

Synthesis at 8.00 ns gave 16,776 cells of 315,713 um² (the floorplan's
count), against 17,150 cells of 300,002 um² for release 1.0 at 8.70 ns on
the kit as first released. In the 1.1 outline that fills 53.5% of the die
and 53.8% of the core, with every flop counted as a scan flop, against
52.5% and 52.6% for release 1.0 (specification Table 11).

=========================  ==================  ====================
Stage                      Figure              Bound
=========================  ==================  ====================
First floorplan            53.5% of the die    no more cell area
                                               than the kit-update
                                               build (460,584 um²)
Placement (slow, scan      WNS +0.521 ns       >= -0.40 ns
flops, OCV, uncertainty)
Clock tree, flow           WNS +0.501 ns       -
Repair, flow               WNS +0.476 ns,      -
                           hold +0.100 ns
Final, flow extraction     WNS +0.509 ns,      -
                           hold +0.073 ns
Sign-off                   setup +0.516 ns,    >= 0
                           hold +0.057 ns
=========================  ==================  ====================

The placed WNS met the criterion at the first try, so the grade went to
the tree and to routing with the flow's settings of 1.1 (margins 0.10 ns,
global-route adjustments 0.65, 0.5 and 0.15).

2 Three faults of the first layouts
===================================

Table 2 gives what each layout of the tile failed and what changed for
the next one, from the sign-off runs of slack, electrical, frozen and
macros checks on each.

.. list-table:: Table 2. Layouts of the grade tile
   :header-rows: 1
   :widths: 22 40 38

   * - Layout
     - Seen
     - Change
   * - first (``82cf5e9``)
     - setup +0.517 ns, hold +0.061 ns, electrical pass; but the later
       repairs had sized the reset tree down to 483 ``buf_1`` and 3
       ``buf_2`` and dropped 41 of its buffers
     - the reset tree's cells and nets are held as built
       (``1fd809f``)
   * - held tree (``1fd809f``)
     - electrical FAIL, ``port_buffers``: ``scan_out[1]`` to ``[3]`` met
       logic with no buffer, because chain 1 now ends on the flop that
       drives ``sts_build_done`` and the chain's last net feeds the port
       and that port's buffer
     - every output whose net is not a buffer's alone gets a
       ``sg13g2_buf_4`` of its own, held as built; 4 were added
       (``40f4831``)
   * - port buffers (``40f4831``)
     - frozen ERROR: the netlist written from the DEF names a net and the
       cell that drives it ``port_buffer_0``, which the netlist reader
       refuses
     - nets are named apart from their cells (``b432cd2``)
   * - final (``b432cd2``)
     - setup +0.516 ns, hold +0.057 ns; every check of the whole run
       passes but ``gatesim`` (section 5)
     - none

3 Clock tree against the plan
=============================

Table 3 compares the plan of specification section 6.6 with the routed
tile at the slow corner (``scripts/path_groups.sh`` on the grade, and the
tree stage's report).

=======================  ========================  ===============================
Item                     Plan                      Result
=======================  ========================  ===============================
Cells                    drive 4 and up            23 ``buf_16``, 54 ``buf_8``,
                                                   487 ``buf_4``, the 4 gates;
                                                   no drive-1 or drive-2 stage
Depth                    -                         at most 7 cells, port to sink
Insertion at slow        1.1 to 1.3 ns             1.152 to 1.279 ns (late),
                                                   1.042 to 1.158 ns (early)
Skew                     0.10 ns over the tree     0.093 ns by the tree builder;
                                                   0.127 ns late to late by the
                                                   timer, derated and routed
Clock-pin transition     at most 0.40 ns           0.113 ns at most (tree stage)
SRAM clocks              within the registers'     1.153 to 1.173 ns, inside
                         spread and the bound      1.152 to 1.279 ns
Share of the OCV         about 0.12 ns at most     0.110 ns late against early at
                                                   the same pin, less the CRPR of
                                                   the shared trunk (0.04 to
                                                   0.16 ns on the worst paths)
=======================  ========================  ===============================

The timer's derated skew of 0.127 ns lies 27 ps over the plan's
0.10 ns, which bounds the tree builder's own skew (93 ps) and not the
derated spread. Release 1.1 reached its registers at 1.343 to 1.468 ns
(late, skew 0.125 ns) with ``buf_1`` and ``buf_2`` stages in its tree, so
the grade's tree is about 0.19 ns shorter, which the 5% derate turns into
about 20 ps of every path. On the worst path of 1.1 the clock took 0.133 ns
of OCV, 0.070 ns after the reconvergence credit.

4 Reset tree
============

The synchronized reset drives 3,679 reset pins and one data pin. The flow
of 1.1 left it buffered by the repairs, with 954 buffers and up to 27
levels (26 of them buffers) from the synchronizer to the farthest flop.
The grade's tree has a
``sg13g2_buf_16`` root, 66 ``sg13g2_buf_8`` and 460 ``sg13g2_buf_2`` (527
cells), at most 6 levels from the synchronizer's flop to a flop, 5 of
them buffers. The latest reset arrives at 3.110 ns. Table 4 gives
recovery and removal at both corners against 1.1 at 8.00 ns.

==========  ===========  =================  =============
Check       Corner       1.1 at 8.00 ns     Grade
==========  ===========  =================  =============
recovery    slow         +1.555 ns          +5.473 ns
recovery    typical      -                  +6.321 ns
recovery    fast         +5.340 ns          +6.805 ns
removal     slow         +0.875 ns          +1.568 ns
removal     typical      -                  +0.920 ns
removal     fast         +0.311 ns          +0.567 ns
==========  ===========  =================  =============

The typical corner of 1.1 was not timed here.

The reset rules of specification section 6.3 are unchanged, and the
bench's reset runs pass on the RTL.

5 Sign-off
==========

The whole run (``signoff run signoff/orc_tile_125.toml -j 8``, repeated
with ``--record``) passed 29 checks. Cell area 416,470 um² against the
goal of 460,600 um², die area 1,549,044 um² as in 1.1, the ports, pin
shapes, pin order and outline equal to the 1.1 tile (frozen), 0 banned
instances, power 23.4 mW, mutants 26 of 30 by the design's own bench
(86.7%). ``gatesim`` fails ``+test=reset_transfer`` on the synthesized
and the routed netlist: in the tool's netlist model a flop whose reset
comes through the scan-mode mux takes it at the next clock edge, so the
port monitor sees the outputs of before the reset at that edge in test
mode. A trace of the run shows ``rst_n`` and the synchronizer's flop both
falling at 799,656.874 ns, while the output of the scan-mode mux, whose
inputs are then both low, stays high until the clock edge at 799,660 ns,
where ``sts_build_done_q`` clears. The tool's model thus updates that
net only at the next clock edge. The netlists of
release 1.1 fail the same run at 8.0, 8.1, 8.5, 8.6, 8.8 and 9.0 ns and
pass at 8.7 and 10.0 ns, and the RTL passes at 8.0 ns. The four-state
simulator with the kit's cell models passes the run on both grade
netlists (``make gate-reset-125``), and fails it on a netlist whose
test-mode reset is tied off (``make gate-reset-cases``). The item stands
in ``signoff/pending`` as a tool row, so the run ends SIGNOFF OPEN.

Own checks (``make checks-grade``): flat timing at 8.00 ns +0.568 ns
setup and +0.073 ns hold, hold buffers 3.83% of the tile's cell area,
static drop 0.033% on VDD and 0.028% on VSS, and scan shift, four-state
outputs, tile ports and macros pass.

Not run: density rules. The top's sign-off is in run
orc_top_125-01-layout.
