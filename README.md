# Navarrete-ORC

Navarrete-ORC is the octree radius-search clusterer of a robotics lidar
processor. It takes a frame of up to 4,096 points (signed 16-bit x, y, z)
on a valid/ready stream, stores them in octrees over four search tiles,
finds the connected components under a programmable radius with exact
squared distances, and returns a label for every point and a bounding box
for every cluster of at least MIN_POINTS points. Four hardened tiles
(`orc_tile`) sit under a top (`orc_top`) that holds the point intake, the
clustering sequencer, the labeler, the register port and 20 SRAMs, on IHP
SG13G2. The hand-off runs at 115 MHz (8.70 ns) at the slow corner and
carries spare cells at both levels. A 125 MHz grade (8.00 ns) and a
clock-gated low-power derivative at 115 MHz have the same outline and
pins.

![Routed top level of the 125 MHz grade](runs/orc_top_125-01-layout.png)

## Releases

Release 1.3 is the hand-off: the 115 MHz build of release 1.1 with spare
modules added to both levels, and a metal-only change on those spares
that makes `bld_start` abort a tile's open operations. The 125 MHz grade
of release 1.2 is built and checked but not signed off. The low-power
derivative of release 1.4 (`orc_tile_lp`, `orc_top_lp`) draws 10.70 mW a
tile and 55.10 mW for the block, against 21.82 and 112.96 mW, and is
built and checked but not yet released. The build,
sign-off run, figures and caveats of each release are given in
doc/integration.rst section 11.

| Release | Commit | Record | Change |
|---|---|---|---|
| 1.0 | `2fba882` | runs/signoff-03-one-commit.rst | both levels, then the kit's late update by ECO |
| 1.1 | `7bdfb1c` | runs/signoff-04-release-1-1.rst | functional ECO of the tile's seed hazard |
| 1.2 | `25f8791`, grade top `b0697b1` | runs/signoff-05-release-1-2.rst | 125 MHz grade in the 1.1 outline, not signed off |
| 1.3 | `e3ae5fc` | runs/signoff-06-release-1-3.rst | spare cells at both levels, metal-only frame abort |
| 1.4 | not released | runs/orc_tile_lp-01-gated.rst, runs/orc_top_lp-01-gated.rst | low-power derivative: clock gating, R20 settled |

The targets and results of the 1.3 hand-off (the abort build), the
grade and the derivative follow. The hand-off's come from run
orc_tile-abort-01-metal-eco and the spare figures from run
orc_tile-spare-01-base, the grade's from run signoff-05-release-1-2 and
the derivative's from runs orc_tile_lp-01-gated and orc_top_lp-01-gated,
unless another run is named. The derivative has the hand-off's bounds and
a power goal of its own.

| Target | Bound, 1.3 / grade | 1.3 hand-off | 125 MHz grade | Low-power derivative |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 0.26 ns uncertainty | slack >= 0 at 8.70 / 8.00 ns | tile +0.531, top +0.760, flat +0.445 ns | tile +0.516, top +0.810, flat +0.568 ns | tile +0.525, top +0.901, flat +0.801 ns |
| Hold, 50 ps uncertainty, slow and fast | slack >= 0 | tile +0.109, top +0.133, flat +0.137 ns | tile +0.057, top +0.139, flat +0.073 ns | tile +0.055, top +0.111, flat +0.058 ns |
| Point, label, register port | 5.65, 3.9, 16 ns outside | met in both modes | met in both modes | met in both modes |
| Tile ports | 80% of the period outside (6.96 / 6.40 ns) | met | met, +0.508 ns | met |
| Electrical limits | library's (2.507 ns, fanout 8) / data 1.20 ns, clock 0.40 ns, fanout 8 | met | met | met |
| Start utilization, top's core | 52% / 50 to 56% | 52.3% | 53.2% | 50.9% |
| Channel between tiles | <= 25 um | 24.96 um | 24.96 um | 24.96 um |
| Die area, tile and top | <= 1,549,100 and 7,873,000 um² | 1,549,044 and 7,872,609 um² | as 1.1 | as 1.1 |
| Cell area, tile and top | - / <= 460,600 and 518,500 um² | 482,866 and 540,718 um² with spares | 416,472 and 465,597 um² | 407,108 and 480,522 um² with spares |
| Spare modules, tile and top | a module within 100 um of every tight register | 63 and 64 (4.55% and 4.12% of cell area), farthest 80.0 and 66.4 um | none | 65 and 70 with the capacity rule, farthest 79.5 and 85.2 um |
| Metal-only abort | placement and base layers unchanged | 0 cells added, moved, resized or removed; 48 spares used | - | - |
| Hold buffers, tile and top | < 10% of cell area | 3.85% and 2.58% | 3.83% and 0.70% | 3.87% and 7.25% |
| Static IR drop, both levels | 1.5% a level, <= 3% a rail | 0.089% VDD, 0.063% VSS | 0.074% VDD, 0.065% VSS | 0.066% VDD, 0.060% VSS |
| Reference frame | <= 300,000 cycles | 283,304 | 283,304 | 283,304 |
| Mutants caught, tile and top (control) | >= 85% (70%) | 90.0% and 93.3% (95%) | 86.7% and 93.3% (95%) | 86.7% (95%); 80.0% at release, listed; and 90.0% (95%) |
| Power, reference frame, typical corner | derivative: tile <= 18.5, block <= 96.0 mW | tile 21.82, block 112.96 mW | - | tile 10.70, block 55.10 mW (top own 12.30) |
| Flops behind clock gates, tile and top | - | 9.0% and 6.2% | - | 63.7% and 60.4% |

## Status

Closed:

- Releases 1.0 and 1.1 pass sign-off at the release bars again from a
  clean clone (record signoff-05-release-1-2).
- The seed ECO of 1.1 fixes the tile's seed hazard (`make seed-bench`).
- Releases 1.0, 1.1 and 1.3 pass sign-off at the release bars from one
  uninterrupted clean-clone run (record signoff-06-release-1-3), with
  every own check (`make checks-spare checks-abort` included). A `bld_start` during an open
  operation now aborts it at the tile (R23, `make abort-bench`).

- The low-power derivative meets its power goals at both levels with
  every other target of the hand-off (runs orc_tile_lp-01-gated and
  orc_top_lp-01-gated, `make checks-lp`), ending SIGNOFF OPEN on one
  listed miss. One uninterrupted clean-clone `make signoff` of all
  fourteen configurations (record signoff-07-release-1-4) passed 1.0 to
  1.3 again and failed only on the grade's `tool:` rows, that miss, and
  a spare-check setting fixed since.

Open, with reasons in doc/design_review.rst and tb/README.rst:

- The derivative is not released. Its tile's benches catch 26 of 30
  mutants, which meets the bar in a plain run, but at the release bars
  only the design's bench counts, and it catches 25 (run
  orc_tile_lp-03-low-corner): one frame-start mutant acts only on an
  operation that the top never leaves open, and sign-off's set-aside
  analysis stops undecided on the rest (`signoff/pending`, tb/README.rst
  section 4.5). This also holds its top at `levels`.
- The derivative's top needs 7.25% of its cell area in hold buffers
  (1.3: 2.58%), since its gated merge entries take their clock after the
  free registers that feed them.

- The grade is not signed off. It ends SIGNOFF OPEN in a plain run and
  SIGNOFF FAIL at the release bars, since `gatesim` fails on the tool's
  netlist model of a reset through the scan-mode mux (and the top's
  `levels` with it). These are the two `tool:` rows of `signoff/pending`,
  and `make gate-reset-125` stands in for them.
- The label field of a tile slot is never read (R20) in the 1.0 to 1.3
  builds; the derivative no longer writes it.
- The monitor's seed-answer check and abort-window rule run only as the
  two faults of `signoff/orc_tile_eco_abort.toml`, since the top never
  sends either sequence; the monitor still fails an operation sent with
  `bld_start`, which the tile now drops.
- A point sent with `bld_start` while a build is open corrupts the new
  frame (R39). The interface forbids it, and an assertion flags it in
  simulation only.
- The top's centre region between the frontier banks had no room for six
  of its spare modules.
- The 1.1 port monitor no longer flags a sequencer that asks for a seed
  early.
- Density rules were not run, and the top's DRC and LVS treat tiles and
  SRAMs as black boxes.
- The top's timing models leave out power, the `rp_rdata` bound and scan
  capture (doc/integration.rst section 2.1).
- The grade tile's derated clock skew is 0.127 ns against 0.10 ns
  planned (run orc_tile_125-01-layout).
- No check bounds the time of the output phase apart from the frame's
  300,000 cycles: a labeler fault that costs a cycle a box (37 cycles in
  the reference frame) is caught only because it also loses records when
  the output buffer is full (`make stall-bench`, run
  orc_top-08-output-stall). That second bench of the top runs on the RTL
  alone, since sign-off's bench and gate-level checks run only the
  design's bench.

## Tools

Sign-off is the machine's `signoff` command, and only SIGNOFF PASS is
signed off. The tools of synthesis, layout, simulation and equivalence,
their versions and steps are listed in `tools/README.rst`. The flow
also uses OpenROAD, Verilator, Python 3 with pytest and the IHP SG13G2
kit in `$PDK_ROOT`.

## Building

Every stage writes under `build/` and runs again only when its inputs
change.

| Command | What it does |
|---|---|
| `make layout-tile gds-top` | first build, tile then top |
| `make eco-tile eco-top` | kit-update ECO |
| `make seed-tile seed-top` | seed ECO of 1.1 |
| `make spare-tile spare-top` | spare cells of 1.3 in `build/eco_spare/` |
| `make abort-tile abort-top` | metal-only abort of 1.3 in `build/eco_abort/` |
| `make grade-tile grade-top` | 125 MHz grade in `build/g125/` |
| `make lp-tile lp-top` | low-power derivative in `build/lp/` |
| `make checks checks-eco checks-seed checks-grade checks-spare checks-abort checks-lp` | own checks of each build |
| `make handoff` | hand-off sets in `build/handoff/`, `build/handoff_125/` and `build/handoff_lp/` |
| `make signoff` | all builds, the fourteen configurations at the release bars, own checks and hand-off |

## Test

The test command, which `.ci/run` calls:

    make -j2 ci
