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

![Routed top level, kit-update build](runs/signoff-03-one-commit.png)

Release 1.0 is signed off. `make signoff` from a clean clone of commit
`2fba882`, beside the specification's locked limits and from an empty
build folder, rebuilt both levels and the kit-update ECO build and gave
SIGNOFF PASS with the release bars at `orc_tile`, `orc_top`,
`orc_tile_eco` and `orc_top_eco`, and every own check passed on both
builds (record runs/signoff-03-one-commit.rst, 84 minutes). The
ECO build is the hand-off. `make handoff` writes its views into
`build/handoff/` (record runs/handoff-01-views.rst), and
doc/integration.rst gives what chip integration needs. Every figure of
the table comes from that run unless another run is named.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.26 ns setup uncertainty | 8.70 ns, slack >= 0 | ECO build: tile +0.584 ns, top +0.764 ns, flat +0.629 ns; first build: tile +0.651 ns, top +1.211 ns, flat +1.015 ns | signoff-03-one-commit |
| Hold, 50 ps uncertainty, slow and fast | slack >= 0 | ECO build: tile +0.106 ns, top +0.133 ns, flat +0.122 ns; first build: tile +0.076 ns, top +0.126 ns, flat +0.076 ns | signoff-03-one-commit |
| Placed timing before routing | WNS >= -0.43 ns | tile +0.790 ns, top +1.122 ns | orc_tile-05-timing-rtl, orc_top-03-tile-abstract |
| Point stream, label stream, register port | 5.65, 3.9, 16 ns outside | constrained as stated, slack met in both modes | signoff-03-one-commit |
| Starting utilization, every level and 20 SRAMs over the top's core | 52% | 52.3% | signoff-03-one-commit (`make targets`) |
| Plain channel between tiles | <= 25 um | 24.96 um | signoff-03-one-commit |
| Die area (goal) | tile <= 1,549,100 um², top <= 7,873,000 um² | 1,549,044 um², 7,872,609 um² | signoff-03-one-commit |
| Hold buffers | < 10% of cell area | ECO build: tile 3.99%, top 2.69%; first build: tile 1.38%, top 1.32% | signoff-03-one-commit |
| Static IR drop, 1.5% a level, 3% a rail | <= 3% a rail | ECO build, both levels added: 0.085% VDD, 0.063% VSS; first build: 0.101% VDD, 0.062% VSS | signoff-03-one-commit |
| Cells of all levels (estimate) | about 82,000 | 79,396 logic cells at synthesis (four tiles of 16,163 and the top's 14,744) | signoff-03-one-commit |
| Tile cells at first synthesis | about 17,000 (ceiling 34,000) | 16,911 at 2 query contexts | orc_tile-00-contexts |
| Top's own cells | about 14,000 (ceiling 28,000) | 16,003 at synthesis, buffers included | signoff-03-one-commit |
| Reference frame, first point to end record | <= 300,000 cycles | 283,304 at 2 contexts | signoff-03-one-commit |
| Reference frame at 2 contexts | <= 500,000 cycles | 283,304 (205,279 at 4, 197,963 at 6) | signoff-03-one-commit (`make contexts`) |
| Mutants caught by the design's own bench | >= 85%, control >= 70% | tile 90% and 95%, top 93.3% and 95% | signoff-03-one-commit |
| Kit update: no banned cell, outline, pins and macros kept | 0 banned instances | 0 left at both levels; outline, pins and the 24 macros unchanged | signoff-03-one-commit |

## Status

The RTL is frozen at commit `7a4c68c`, and a later RTL change needs a
failing test. Release 1.0 closes the hand-off of both levels: the top is
extracted by corner with sign-off's rules and repaired on its routed
wires (run orc_top-07-corner-extraction), the own checks run on the ECO
build too, an own check keeps the ECO's macros where the frozen layout
put them, and port monitors check the tile protocol at every tile, inside
the tile's sign-off bench and beside the top's.

These stay open, with their reasons in doc/design_review.rst and
tb/README.rst:

- A tile answers a seed sent straight after a seed record with a false
  no-seed record (R19). The top never sends one, and the port monitors
  fail any run in which it does.
- The label field of a tile slot is written and never read (R20), so
  mutants that corrupt it survive.
- Density rules were not run at either level, and the top's DRC and LVS
  treat the tiles and SRAMs as black boxes (the tile passed both at its
  own level).
- Surviving mutants: 1, 5 and 21 of the tile's draw and 102 of its control
  draw, 18 and 29 of the top's and 103 of its control draw, each with its
  cause in tb/README.rst.
- The top's timing models leave out the shift mode, power and the 40 ns
  bound on `rp_rdata` (doc/integration.rst section 1).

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
| `eco/` | the kit-update ECO: settings, cell replacement, routing and repair, banned-cell check |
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
| `make handoff` | the hand-off views of the ECO build in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, ECO included, with sign-off at the release bars, the own checks and the hand-off |

## Test

The test command, which `.ci/run` calls:

    make -j2 ci
