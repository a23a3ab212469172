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
It runs at 115 MHz (8.70 ns) at the slow corner, with 20 SRAMs.

![Routed top level, unchanged from release 1.0 in release 1.1](runs/signoff-03-one-commit.png)

Release 1.1 is signed off. `make signoff` from a clean clone of commit
`7bdfb1c`, beside the specification's locked limits, from an empty build
folder and with `THREADS=8`, rebuilt both levels, the kit-update ECO
build and the seed-ECO build, and gave SIGNOFF PASS with the release bars
at all six configurations, with every own check passing on each build
(record runs/signoff-04-release-1-1.rst, 70 minutes). Release 1.1 is a functional ECO
of the tile on the routed kit-update tile, the hand-off of release 1.0: a
seed sent straight after a seed record is now answered correctly (design
review R19 and R21). The seed-ECO build is the hand-off. `make handoff`
writes its views into `build/handoff/`, and doc/integration.rst gives
what chip integration needs and what changed. Every figure of the table
comes from that run unless another run is named.

| Release | Commit | Record | Change |
|---|---|---|---|
| 1.0 | `2fba882` | runs/signoff-03-one-commit.rst | both levels signed off, then the kit's late update applied by ECO on the routed databases |
| 1.1 | `7bdfb1c` | runs/signoff-04-release-1-1.rst | functional ECO of the tile's seed hazard on the 1.0 hand-off, 44 tile instances changed; the top's timing models gain the shift mode |

| Target | Bound | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.26 ns setup uncertainty | 8.70 ns, slack >= 0 | seed build: tile +0.583 ns, top +0.764 ns, flat +0.629 ns; kit-update build: tile +0.584 ns, top +0.764 ns; first build: tile +0.651 ns, top +1.211 ns | signoff-04-release-1-1 |
| Hold, 50 ps uncertainty, slow and fast | slack >= 0 | seed build: tile +0.107 ns, top +0.133 ns, flat +0.137 ns; kit-update build: tile +0.106 ns, top +0.133 ns; first build: tile +0.076 ns, top +0.126 ns | signoff-04-release-1-1 |
| Placed timing before routing | WNS >= -0.43 ns | tile +0.790 ns, top +1.122 ns | orc_tile-05-timing-rtl, orc_top-03-tile-abstract |
| Point stream, label stream, register port | 5.65, 3.9, 16 ns outside | constrained as stated, slack met in both modes | signoff-04-release-1-1 |
| Starting utilization, every level and 20 SRAMs over the top's core | 52% | 52.3% | signoff-04-release-1-1 (`make targets`) |
| Plain channel between tiles | <= 25 um | 24.96 um | signoff-04-release-1-1 |
| Die area (goal) | tile <= 1,549,100 um², top <= 7,873,000 um² | 1,549,044 um², 7,872,609 um² | signoff-03-one-commit |
| Hold buffers | < 10% of cell area | seed build: tile 4.03%, top 2.69% | signoff-04-release-1-1 |
| Static IR drop, 1.5% a level, 3% a rail | <= 3% a rail | seed build, both levels added: 0.085% VDD, 0.063% VSS | signoff-04-release-1-1 |
| Cells of all levels (estimate) | about 82,000 | 79,396 logic cells at synthesis (four tiles of 16,163 and the top's 14,744) | signoff-03-one-commit |
| Tile cells at first synthesis | about 17,000 (ceiling 34,000) | 16,911 at 2 query contexts | orc_tile-00-contexts |
| Top's own cells | about 14,000 (ceiling 28,000) | 16,003 at synthesis, buffers included | signoff-04-release-1-1 |
| Reference frame, first point to end record | <= 300,000 cycles | 283,304 at 2 contexts | signoff-04-release-1-1 |
| Reference frame at 2 contexts | <= 500,000 cycles | 283,304 (205,279 at 4, 197,963 at 6) | signoff-04-release-1-1 (`make contexts`) |
| Mutants caught by the design's own bench | >= 85%, control >= 70% | seed tile 86.7% and 95%; 1.0 tile 90% and 95%, top 93.3% and 95% | signoff-04-release-1-1 |
| Kit update and seed ECO: no banned cell, outline, pins and macros kept | 0 banned instances | 0 at both levels of both ECO builds; outline, pins and the 24 macros unchanged | signoff-04-release-1-1 |
| Seed ECO: changed instances | tile <= 1% of its cells, none in the top | tile 44 of 28,655 (0.15%), top 0 | signoff-04-release-1-1 |

## Status

The RTL in `rtl/` and the testbench in `tb/` stay as frozen for release
1.0, so that `make` rebuilds its databases exactly, and the 1.0 builds
are still signed off by the same `make signoff`. Release 1.1 applies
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
  port monitor fails a run in which it happens. Its rule has not been
  seen to fail on a faulty design.
- The port monitor's new check of the answer to a seed sent straight
  after a seed record runs in no sign-off run, since the top never sends
  that sequence and the tile's own bench has no monitor. It was run only
  in a scratch bench with the monitor bound into the tile bench.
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
- A faster grade of the top would start with its worst path and its
  clock tree (record runs/signoff-04-release-1-1.rst, section 4).

`signoff/pending` holds no item.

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
| `make handoff` | the hand-off views of the seed-ECO build in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, both ECOs included, with sign-off of all six configurations at the release bars, the own checks and the hand-off |

## Test

The test command, which `.ci/run` calls:

    make -j2 ci
