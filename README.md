# Navarrete-ORC

Navarrete-ORC is the octree radius-search clusterer of a robotics lidar
processor. It takes a filtered frame of up to 4,096 points (signed 16-bit
x, y, z) on a valid/ready stream, stores the points in octrees spread over
four search tiles, finds the connected components under a programmable
radius with exact squared distances, and returns a label for every point and
a bounding box for every cluster of at least MIN_POINTS points. The design
is two levels on IHP SG13G2: four hardened search tiles (`orc_tile`) under a
top (`orc_top`) that holds the point intake, the clustering sequencer with
its frontier queue, the labeler with the box table and the register port.
It runs at 115 MHz (8.70 ns) at the slow corner, with 20 SRAMs, and release
1.2 adds a 125 MHz grade (8.00 ns) of both levels in the same outline and
pins.

![Routed top level of the 125 MHz grade](runs/orc_top_125-01-layout.png)

Release 1.1 stays signed off, and release 1.2 adds the 125 MHz grade,
which is built and checked but not signed off. `make signoff` from a
clean clone of commit `25f8791`, beside the specification's locked
limits, from an empty build folder, with an empty HOME and `THREADS=8`,
gave SIGNOFF PASS with the release bars at the six configurations of
releases 1.0 and 1.1, with every figure of the 1.1 release run again, and
every own check passing on their three builds (record
runs/signoff-05-release-1-2.rst, 114 minutes). The grade's top stopped at
global route in that run, on a stage fault that a report of an earlier
layout had hidden on the main checkout. After the fix (`b0697b1`) the
grade's remaining steps ran in the same clone and gave the layout that
was signed on the main checkout, byte for byte. Both grade
configurations pass every check but `gatesim` (and, at the top, `levels`,
which follows the tile), where the tool's netlist model applies a reset
through the scan-mode mux late (see Status), so they end SIGNOFF FAIL at
the release bars. Every own check of the grade passes. Every figure of
the table comes from that run unless another run is named.

| Release | Commit | Record | Change |
|---|---|---|---|
| 1.0 | `2fba882` | runs/signoff-03-one-commit.rst | both levels signed off, then the kit's late update applied by ECO on the routed databases |
| 1.1 | `7bdfb1c` | runs/signoff-04-release-1-1.rst | functional ECO of the tile's seed hazard on the 1.0 hand-off, 44 tile instances changed; the top's timing models gain the shift mode |
| 1.2 | `25f8791`, grade top from `b0697b1` | runs/signoff-05-release-1-2.rst | a 125 MHz grade of both levels, laid out afresh from synthesis on the updated kit in the 1.1 outline and pins, with planned clock and reset trees and transition limits; not signed off (tool row of `gatesim`); 1.0 and 1.1 unchanged and signed off |

| Target | Bound, 1.1 | Measured, 1.1 | Bound, 125 MHz grade | Measured, grade | Run |
|---|---|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.26 ns setup uncertainty | 8.70 ns, slack >= 0 | seed build: tile +0.583 ns, top +0.764 ns, flat +0.629 ns; kit-update build: tile +0.584 ns, top +0.764 ns; first build: tile +0.651 ns, top +1.211 ns | 8.00 ns, slack >= 0 | tile +0.516 ns, top +0.810 ns, flat +0.568 ns | signoff-05-release-1-2 |
| Hold, 50 ps uncertainty, slow and fast | slack >= 0 | seed build: tile +0.107 ns, top +0.133 ns, flat +0.137 ns; kit-update build: tile +0.106 ns, top +0.133 ns; first build: tile +0.076 ns, top +0.126 ns | slack >= 0 | tile +0.057 ns, top +0.139 ns, flat +0.073 ns | signoff-05-release-1-2 |
| Placed timing before the clock tree | WNS >= -0.43 ns | tile +0.790 ns, top +1.122 ns | WNS >= -0.40 ns | tile +0.521 ns, top no path short | orc_tile-05-timing-rtl, orc_top-03-tile-abstract; orc_tile_125-01-layout, orc_top_125-01-layout |
| Point stream, label stream, register port | 5.65, 3.9, 16 ns outside | constrained as stated, slack met in both modes | the same, in ns | constrained as stated, slack met in both modes (point stream +0.797 ns) | signoff-05-release-1-2 |
| Tile ports | 80% of the period outside (6.96 ns) | met | 80% of the period outside (6.40 ns) | met, tile input ports +0.508 ns | signoff-05-release-1-2 |
| Electrical limits | the library's (2.507 ns, fanout 8) | met | data 1.20 ns, clock 0.40 ns, fanout 8 | met at both levels | signoff-05-release-1-2 |
| Starting utilization, every level and 20 SRAMs over the top's core | 52% | 52.3% | the kit-update density or below, 50 to 56% (the updated kit's netlist is larger, design review R26) | 53.2% (tile die 53.5%) | signoff-05-release-1-2 (`make checks-grade`) |
| Global route | no overflow | 7 gcell edges over at the top | no overflow | none at either level | orc_top_125-01-layout |
| Plain channel between tiles | <= 25 um | 24.96 um | <= 25 um | 24.96 um | signoff-05-release-1-2 |
| Die area (goal) | tile <= 1,549,100 um², top <= 7,873,000 um² | 1,549,044 um², 7,872,609 um² | the 1.1 outline | 1,549,044 um², 7,872,609 um²; ports, pins, pin order and outline equal to 1.1 | signoff-05-release-1-2 |
| Cell area (goal) | - | kit-update build: tile 460,584 um², top 518,423 um² | tile <= 460,600 um², top <= 518,500 um² | tile 416,472 um², top 465,597 um² | signoff-05-release-1-2 |
| Hold buffers | < 10% of cell area | seed build: tile 4.03%, top 2.69% | < 10% | tile 3.83%, top 0.70% | signoff-05-release-1-2 |
| Static IR drop, 1.5% a level, 3% a rail | <= 3% a rail | seed build, both levels added: 0.085% VDD, 0.063% VSS | <= 3% a rail | 0.074% VDD, 0.065% VSS | signoff-05-release-1-2 |
| Clock tree | - | buf_1 and buf_2 stages; top registers at 2.156 to 2.404 ns | drive 4 and up; tile 1.1 to 1.3 ns, skew 0.10 ns; top registers within 0.25 ns | no drive-1 or drive-2 stage; tile 1.152 to 1.279 ns (skew 0.093 ns by the tree builder, 0.127 ns derated); top registers 2.034 to 2.216 ns | signoff-05-release-1-2 |
| Cells of all levels (estimate) | about 82,000 | 79,396 logic cells at synthesis (four tiles of 16,163 and the top's 14,744) | about 82,000 | 81,649 at synthesis (four tiles of 16,776 and the top's 14,545) | signoff-03-one-commit; signoff-05-release-1-2 |
| Tile cells at first synthesis | about 17,000 (ceiling 34,000) | 16,911 at 2 query contexts | the same | 16,776 | orc_tile-00-contexts; signoff-05-release-1-2 |
| Top's own cells | about 14,000 (ceiling 28,000) | 16,003 at synthesis, buffers included | the same | 14,545 | signoff-05-release-1-2 |
| Reference frame, first point to end record | <= 300,000 cycles | 283,304 at 2 contexts | <= 300,000 cycles | 283,304 | signoff-05-release-1-2 |
| Reference frame at 2 contexts | <= 500,000 cycles | 283,304 (205,279 at 4, 197,963 at 6) | - | - | signoff-04-release-1-1 (`make contexts`) |
| Mutants caught by the design's own bench | >= 85%, control >= 70% | seed tile 86.7% and 95%; 1.0 tile 90% and 95%, top 93.3% and 95% | >= 85%, control >= 70% | tile 86.7% and 95%, top 93.3% and 95% | signoff-05-release-1-2 |
| Kit update and seed ECO: no banned cell, outline, pins and macros kept | 0 banned instances | 0 at both levels of both ECO builds; outline, pins and the 24 macros unchanged | 0 banned instances from synthesis on | 0 at both levels; the 24 macros as in 1.1 | signoff-05-release-1-2 |
| Seed ECO: changed instances | tile <= 1% of its cells, none in the top | tile 44 of 28,655 (0.15%), top 0 | - | - | signoff-04-release-1-1 |

## Status

The RTL in `rtl/` and the testbench in `tb/` stay as frozen for release
1.0, so that `make` rebuilds its databases exactly, and the 1.0 builds
are still signed off by the same `make signoff`. The 125 MHz grade of
release 1.2 (`flow/grade.mk`, `make grade-tile grade-top`) is a new
layout of both levels from synthesis, on the RTL of 1.1 without change,
with the kit update's settings from the first step, the grade's
constraints (`constraints/orc_*_125.*.sdc`), the die and rows of the 1.1
floorplan, a clock tree of drive-4 and larger buffers and a reset tree
from each synchronizer (specification sections 6.5, 6.6 and 9; runs
grade125-01-budget, orc_tile_125-01-layout and orc_top_125-01-layout).
It starts at 53.2% over the top's core (53.5% in the tile) where 1.0
started at 52%, because the updated kit's netlist is larger and the
outline is kept (design review R26). Its hand-off set is written into
`build/handoff_125/` (doc/integration.rst section 9). Release 1.1 applies
`eco/seed/rtl.patch` and `eco/seed/tb.patch` to copies of both under
`build/eco_seed/src`, which its sign-off configurations name. The seed
ECO (run orc_tile-seed-01-functional-eco) edits the routed kit-update
tile by script, routes only the touched nets, repairs and extracts with
the kit-update settings, and is proved equal to the patched RTL. The top
keeps its netlist and layout and is timed and merged again with the new
tile. The patched test `+test=seeds_back_to_back` passes on the patched
RTL and on the seed-ECO netlist and fails on the 1.0 tile netlist
(`make seed-bench`). The fix was reviewed independently before the
netlist work (design review R21 to R25).

These stay open, with their reasons in doc/design_review.rst and
tb/README.rst:

- The label field of a tile slot is written and never read (R20), so
  mutants that corrupt it survive.
- A `bld_start` during a sweep lets the sweep run on into the new frame
  (R23). The top never sends one, the interface now forbids it, and the
  port monitor fails a run in which it happens.
- The port monitor's check of the answer to a seed sent straight after a
  seed record, and its `bld_start` rule, run only as the two faults of
  `signoff/orc_tile_eco_seed.toml` (`tests/faults/`), where each is seen
  to fail, since the top never sends either sequence.
- The port monitor of 1.1 no longer flags a sequencer that asks for the
  next seed before the last one is expanded. The bench's own checks
  still fail 10 of 12 runs with that fault.
- Density rules were not run at either level, and the top's DRC and LVS
  treat the tiles and SRAMs as black boxes (the tile passed both at its
  own level).
- Surviving mutants: 1, 5, 21 and 23 of the seed tile's draw (23 cannot
  be seen at any port) and 102 of its control draw, 1, 5 and 21 of the
  1.0 tile's draw and 102 of its control draw, 18 and 29 of the top's and
  103 of its control draw, each with its cause in tb/README.rst.
- The top's timing models leave out power, the 40 ns bound on `rp_rdata`
  (given as chip-level SDC lines) and the capture cycle of scan
  (doc/integration.rst section 2.1).
- The 125 MHz grade is not signed off: SIGNOFF OPEN at both levels in a
  plain run, and SIGNOFF FAIL at the release bars, which accept no open
  row. Sign-off's
  netlist runs of `+test=reset_transfer` fail in test mode, because the
  tool's netlist model applies a reset that comes through the scan-mode
  mux at the next clock edge instead of at the fall of `rst_n` (seen in a
  trace; the 1.1 netlists fail the same run at 8.0 ns too, and the RTL
  passes). Two rows of `signoff/pending` start with `tool:`, and the
  four-state run of the same test on the grade's netlists with the kit's
  cell models stands in (`make gate-reset-125`, seen to fail on a netlist
  with its test-mode reset tied off, `make gate-reset-cases`). The top's
  `levels` check is open with it, since it reads the tile's report.
- The grade's tile clock tree keeps the tree builder's skew of 93 ps
  under the planned 0.10 ns, but the timer's derated skew over the routed
  tree is 0.127 ns (run orc_tile_125-01-layout).
- A still faster grade would take up the tile port budget, the SRAM read
  near 7.5 ns, the point stream's input buffers and the merge's place
  between the frontier banks, in that order (run orc_top_125-01-layout,
  section 6).

`signoff/pending` holds the two tool rows of the grade.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `orc_pkg.sv` holds the sizes and codes |
| `tb/` | the self-checking top-level testbench, the tile port monitor and the tile bench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | test cases (`tests/cases/`, generated) and the benches of the own checks |
| `constraints/` | SDC by level and mode, and the kit settings (barred cells, capacitance scale) |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and hand-off stages of both levels |
| `scripts/` | own checks: query contexts, unknown outputs, scan shift, tile ports, flat timing, targets, macros |
| `eco/` | the kit-update ECO (settings, cell replacement, routing and repair, banned-cell check) and the seed ECO of release 1.1 in `eco/seed` |
| `signoff/` | sign-off configurations, the specification's limits, the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the runs table, a record of each run that decided something, layout pictures |
| `tools/` | the tools of the flow, their versions, the synthesis script |

## Tools

Sign-off is the machine's `signoff` command; only its SIGNOFF PASS signs a
level off. The synthesis, place-and-route, simulation and equivalence tools
of the flow, their versions and the step each one runs are given in
`tools/README.rst`. The flow also uses OpenROAD (pictures, Python stages),
Verilator, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building

Every stage writes under `build/` and runs again only when the content of
its inputs changes.

| Command | What it does |
|---|---|
| `make layout-tile` | the tile from synthesis to GDS and its views |
| `make gds-top` | the top from synthesis to GDS, on the tile's views |
| `make checks` | the own checks on the first build (query contexts, unknown outputs, scan shift, tile ports, flat timing, targets) |
| `make checks-eco` | the own checks on the ECO build, with the macro check |
| `make eco-tile eco-top` | the kit-update ECO on the routed databases, with its list of changed instances |
| `make seed-tile seed-top` | the seed ECO of release 1.1 on the kit-update build, with its proof and list of changed instances |
| `make checks-seed` | the own checks on the seed build, with the seed test on the netlists of both releases |
| `make grade-tile grade-top` | the 125 MHz grade of both levels from synthesis to GDS in `build/g125/` |
| `make checks-grade` | the own checks on the grade, with the four-state reset run of its netlists |
| `make handoff` | the hand-off views of the seed-ECO build in `build/handoff/` and of the grade in `build/handoff_125/` |
| `make signoff` | every level from a clean checkout to GDS, both ECOs and the grade included, with sign-off of all eight configurations at the release bars, the own checks and both hand-off sets |

## Test

The test command, which `.ci/run` calls:

    make -j2 ci
