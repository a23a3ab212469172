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

![Routed top level](runs/orc_top-05-routed-tile.png)

The design is **not signed off**. The table below gives each target against
the figure measured, with the run that measured it; `signoff/pending` lists
every open item with its figure.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.26 ns setup uncertainty | 8.70 ns, slack >= 0 | top +1.204 ns (routed, on the tile's views) | orc_top-05-routed-tile |
| Hold, 50 ps uncertainty, slow and fast | slack >= 0 | top +0.056 ns at fast | orc_top-05-routed-tile |
| Placed timing before routing | WNS >= -0.43 ns | tile +0.790 ns, top +1.122 ns | orc_tile-05-timing-rtl, orc_top-03-tile-abstract |
| Point stream, label stream, register port | 5.65, 3.9, 16 ns outside | in the constraints; top slack met | orc_top-05-routed-tile |
| Starting utilization, every level and 20 SRAMs over the top's core | 52% | 52.3% | orc_top-05-routed-tile |
| Plain channel between tiles | <= 25 um | 24.96 um | orc_top-05-routed-tile |
| Static IR drop, top's share | <= 1.5% a rail | 0.133% (tiles' current not counted) | orc_top-05-routed-tile |
| Tile cells at first synthesis | about 17,000 (ceiling 34,000) | 16,911 at 2 query contexts | orc_tile-00-contexts |
| Top's own cells | about 14,000 (ceiling 28,000) | 15,948 (synthesis estimate) | top RTL, `make synth-top` |
| Reference frame, first point to end record | <= 300,000 cycles | 283,304 at 2 contexts | bench `+test=workload` |
| Reference frame at 2 contexts | <= 500,000 cycles | 283,304 | `make contexts` |
| Hold buffers | < 10% of cell area | see `make targets` | scripts/README.rst |

## Status

The RTL is frozen at commit `7a4c68c`; a later RTL change needs a reason
from a report, a review or a failing test. The RTL, the specification and
the testbench are complete at full size. The
bench passes on the RTL in every run, and the mutant check passes. Both
levels are placed and routed to GDS on their designed floorplans; the top's
layout checks pass on the routed tile's views. The whole sign-off run of each
level, the flat timing across the levels, and the kit update's ECO are the
open work, tracked in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `orc_pkg.sv` holds the sizes and codes |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/` | test cases (`tests/cases/`, generated) and the benches of the own checks |
| `constraints/` | SDC by level and mode, and the kit settings (barred cells, capacitance scale) |
| `flow/` | floorplan, power grid, placement, scan, clock tree and routing stages of both levels |
| `scripts/` | own checks: query contexts, unknown outputs, scan shift, flat timing, targets |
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
| `make checks` | the own checks (query contexts, unknown outputs, scan shift, flat timing, targets) |
| `signoff run signoff/orc_tile.toml` | sign-off of the tile, then the same for `orc_top` |

## Test

The test command, which `.ci/run` calls:

    make -j2 ci
