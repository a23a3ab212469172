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

Both builds are signed off at both levels. The first build's whole
sign-off runs gave SIGNOFF PASS for the tile and the top (record
runs/signoff-02-levels.rst), and so did those of the kit-update ECO build,
which is the hand-off build (`signoff/orc_tile_eco.toml` and
`signoff/orc_top_eco.toml`, records orc_tile-eco-01-kit-update and
orc_top-eco-01-kit-update). `signoff/pending` holds no open item.
The table gives each target against the figure measured, with the run
that measured it.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.26 ns setup uncertainty | 8.70 ns, slack >= 0 | tile +0.651 ns, top +1.204 ns, flat +1.261 ns | signoff-02-levels; `make flat-timing` in signoff-01-clean-clone |
| Hold, 50 ps uncertainty, slow and fast | slack >= 0 | tile +0.076 ns, top +0.056 ns, flat +0.066 ns (fast) | as above |
| Placed timing before routing | WNS >= -0.43 ns | tile +0.790 ns, top +1.122 ns | orc_tile-05-timing-rtl, orc_top-03-tile-abstract |
| Point stream, label stream, register port | 5.65, 3.9, 16 ns outside | constrained as stated; slack met | orc_top-05-routed-tile |
| Starting utilization, every level and 20 SRAMs over the top's core | 52% | 52.3% | `make targets`, signoff-01-clean-clone |
| Plain channel between tiles | <= 25 um | 24.96 um | `make targets`, signoff-01-clean-clone |
| Hold buffers | < 10% of cell area | tile 1.38%, top 0.12% | `make targets`, signoff-01-clean-clone |
| Static IR drop, 1.5% a level, 3% a rail | <= 3% a rail | 0.101% VDD, 0.061% VSS (both levels added, straps fed along their length); top alone 0.133% with strap ends fed | `make targets`; orc_top-05-routed-tile |
| Tile cells at first synthesis | about 17,000 (ceiling 34,000) | 16,911 at 2 query contexts | orc_tile-00-contexts |
| Top's own cells | about 14,000 (ceiling 28,000) | 16,003 (synthesis) | signoff-01-clean-clone |
| Reference frame, first point to end record | <= 300,000 cycles | 283,304 at 2 contexts | bench `+test=workload` |
| Reference frame at 2 contexts | <= 500,000 cycles | 283,304 (205,279 at 4, 197,963 at 6) | `make contexts` |
| Kit update: no banned cell, every target met | 0 banned instances | tile 5,466 and top 5,052 replaced, 0 left; ECO sign-off PASS at both levels, setup +0.584 / +0.748 ns, hold +0.106 / +0.133 ns, flat +0.600 / +0.122 ns, hold cells 3.99% / 2.55%, drop 0.086% VDD and 0.063% VSS | orc_tile-eco-01-kit-update, orc_top-eco-01-kit-update |

## Status

The RTL is frozen at commit `7a4c68c`; a later RTL change needs a reason
from a report, a review or a failing test. The RTL, the specification, the
reference model and the testbench are complete at full size. The bench
passes every run on the RTL and on both netlists from random starts, and
mutants and coverage pass at both levels. Both levels are routed to GDS on
their designed floorplans, and `make signoff` rebuilds them from a clean
checkout (record runs/signoff-01-clean-clone.rst). The kit-update ECO has
been applied to both routed levels by the scripts in `eco/`, with outline,
pins and macros unchanged, and passes the whole sign-off at both levels.
`make signoff` after the ECO's inclusion has not yet been run again from a
clean clone; its last clean run (on `719f7ca`, before the ECO and the
fixes that closed its misses) is recorded in runs/signoff-01-clean-clone.rst.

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
| `make checks` | the own checks (query contexts, unknown outputs, scan shift, flat timing, targets) |
| `make eco-tile eco-top` | the kit-update ECO on the routed databases, with its list of changed instances |
| `make signoff` | every level from a clean checkout to GDS, ECO included, with sign-off and the own checks |

## Test

The test command, which `.ci/run` calls:

    make -j2 ci
