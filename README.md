# Pitcairn-SSR

Pitcairn-SSR is the surfel splat renderer partition of a 3D-mapping SoC, in
ASAP7 at 1.0 GHz. Release 2.3 is the newest release and is the build of
commit `7b11787`. It corrects RAIL_LOST, which missed a `rail_pgood` fall
at the last edge of a core reset, and lays out both levels anew from the
sources with the STATUS.IDLE, clock gating, STATUS.ABORTED and RAIL_LOST
patches (Pitcairn-SSR Specification, section 15). Its tile and top keep the
outlines, pins, pin order, floorplan and spare cells of release 2.1, and
both are synthesized with a wider search, which brings them under the
starting utilization targets. Release 2.3 replaces release 2.2, whose top
was a metal-only ECO on the release 2.1 top.

Release 2.3 was recorded from a fresh clone of `7b11787` with `build/`
linked to an empty folder: `make layout-2.3` and then `make signoff` laid
out both levels, gave SIGNOFF PASS on the tile (28 checks) and the top (30
checks), ran every own check of release 2.3 and the hand-off (42 files),
and exited 0 after 72 minutes. Its DEFs and netlists equal those of the
working build byte for byte. `signoff run --release` then gave SIGNOFF PASS
on the tile. CI passed 15 of 15 on a fresh clone of `7b11787` with an empty
HOME. The commits after `7b11787` change documents and run records only
(run record release-2.3). The power at the workload is listed below against
release 2.1 and the bounds.

| Figure | Release 2.1 | Release 2.3 | Bound |
|---|---|---|---|
| Tile `power_mw` | 5.90 mW | 5.94 mW | 6.25 mW |
| Top own power, `power_mw - macro_power_mw` | 4.04 mW | 4.12 mW | 6.35 mW |
| Top `power_mw`, tiles included | 51.38 mW | 51.80 mW | 56.5 mW |

The block renders 8x8-pixel screen tiles in two passes over a
surfel list. Pass 1 keeps each pixel's nearest covered depth, pass 2 adds
confidence-weighted depth, normal and color terms from the surfels in a
depth band behind it, and a flush normalizes every pixel and streams it
east. Eight hardened tiles (`ssr_tile`, one pixel row each, L = 2 lanes) sit
on the switched rail VDD_SPLAT under an always-on top (`ssr_top`) on VDD.

![Routed top and tile of release 2.3](runs/img/release-2.3-layout.png)

*Release 2.3, drawn by `make readme-picture-2.3` from the final databases of
the working build of commit `7b11787`: the routed top (405.3 x 114.2 um,
left) and one routed tile (91.2 x 50.8 um, right, at a larger scale).*

The Pitcairn-SSR Interface Specification (ports, formats, registers,
behaviour), the Pitcairn-SSR Specification (units, pipeline, floorplan,
budgets, the changes of each release), the integration notes, the design
review and the verification plan are in `doc/`. The run table and the run
records are in `runs/`.

## Status

The figures below come from the sign-off configurations
`signoff/ssr_tile_2_3.toml` and `signoff/ssr_top_2_3.toml` and the
project's checks on the layouts of the clean build of commit `7b11787` in `build/r23`, whose DEFs and netlists equal those of the working build byte for byte, unless the Run column names
another record.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off, release 2.3 tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks, record included, on the clean build | release-2.3 | met |
| Sign-off, release 2.3 top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, levels, goals and record included, on the clean build | release-2.3 | met |
| Power at the workload | 6.25 mW tile, 6.35 mW top own, 56.5 mW top | tile 5.94, top 4.12 own and 51.80 mW | release-2.3 | met |
| Setup at SS, every mode | >= 0 | tile +21.7 ps, top +41.1 ps | release-2.3 | met |
| Hold at FF, every mode | >= 0 | tile +9.6 ps, top +10.2 ps | release-2.3 | met |
| Flat timing, top with tiles, 5 modes | >= 0 | +28.4 ps setup (func_on SS), +9.3 ps hold (func_on, shift, capture and scan_enable at FF) | release-2.3 | met |
| Top timing views against flat timing | within 5 ps | SS 1.56 ps, FF 0.65 ps over 1,848 arcs | release-2.3 | met |
| Starting utilization | 58% tile, 54% each top block | tile 57.1%, west block 32.5%, east block 53.9% at the floorplan; the check fails on release 2.1 (58.3%, 54.9%) | release-2.3 | met |
| SLVT share, final netlists | <= 32% a level | tile 16.0%, top 7.8% | release-2.3 | met |
| Clock transition, every mode file | <= 80 ps at SS, TT and FF | tile 72.9, 46.7 and 33.4 ps and top 72.8, 56.0 and 51.0 ps at SS, TT and FF in every mode; test_clk to the root muxes 16.6 ps at SS; the check fails on four bad inputs | release-2.3 | met |
| RAIL_LOST at the last core reset edge | set at R5 for a fall at R4 | `rail_reset` passes on the 2.3 sources and fails at its RAIL_LOST read on the 2.2 RTL | release-2.3 | met |
| STATUS.ABORTED function | bench and mutants | 12 runs pass; 19 of 19 mutants caught; clock gate mutants 38 of 42 caught, every survivor held open | release-2.3 | met |
| Spare sets | every cell within 25 um of a full set, as planned | tile 8 sets, largest 23.62 um; top 17 sets, largest 24.39 um; the check fails 3 bad inputs | release-2.3 | met |
| Netlists against RTL | proved | tile and top synthesis EQUIVALENT by the project's proofs; final netlists by the sign-off's equiv and rtl checks | release-2.3 | met |
| Static IR drop, top share | <= 2.0% | VDD 1.05%, VDD_SPLAT 0.88%, VSS 1.33% | release-2.3 | met (estimate) |
| Static IR drop, tile share | <= 0.4% | 0.243% | release-2.3 | met |
| Tile power in the top's IR and power | most active row | u_tile3, 5.960 mW (rows 5.936 to 5.960) | release-2.3 | met |
| Cells | 46,000 tile, 30,000 top | 16,923 tile and 13,450 top synthesized; 19,017 and 22,097 placed with spares | release-2.3 | met |
| Die area (outline goal) | 4,630 um2 tile, 46,300 um2 top | 4,629.6 and 46,289 um2 | release-2.3 | met |
| Isolation, final netlist | no unknown | 5 runs pass | release-2.3 | met |
| Scan shift and capture | 36 chains, no wrong or unknown bit | longest 821; capture of tile, top and top with tiles passes, and the capture fault runs fail as they must | release-2.3 | met |
| Stuck-at coverage, sampled | none set | not run on release 2.3; release 2.1 figures in fault-sample | fault-sample | not run |
| Coverage, lines and branches | >= 90% | 98.99% and 97.88% (top), 99.46% and 98.57% (tile) | release-2.3 | met |
| Mutants | 85% all, 70% control | top 100% and 90%, tile 100% and 95% | release-2.3 | met |
| DRC, LVS, routing | clean | clean at both levels (stock markers 10,398 tile, 128,030 top, not judged) | release-2.3 | met |
| Clean-checkout record | `make signoff` | fresh clone of `7b11787`: `make layout-2.3` and `make signoff` exited 0 (72 minutes), `--release` on the tile; CI 15 of 15 with an empty HOME | release-2.3 | met (top release bars not run) |


## Open

- Releases 2.0, 2.1 and 2.2 are over the starting utilization targets at
  the floorplan (tile 58.3%, east block 54.9%), so `make
  signoff-release-2.0` and `make signoff-release-2.1` now stop at the
  floorplan check. Their run records stand as recorded, and release 2.3
  replaces them.
- `signoff run --release` passed on the release 2.3 tile of the clean
  build (28 checks); on the top it was not run.

What was not checked, or rests on an estimate, is written in the run
records, the verification plan and the integration notes:

- The top's synthesis outcome moves a great deal with its aim and with the
  tile's views: after global placement it ranged from -38.7 to +119.5 ps
  between aims of 0.93 and 0.97 (run record release-2.3, section 3). The
  aim of 0.96 was chosen by trials against the final tile, so a change of
  the tile needs those trials again.
- The top's spine sets keep 0.61 um of margin under the 25 um spare
  distance (24.39 um), and spine9 stays 3.5 um off its site, where
  legalization found room (specification, section 15.4).
- A change on the tile's lane flags or outputs cannot be made in metal
  alone, since 687 of the release 2.1 tile's endpoints kept less than the
  170 ps that the spare plan allows an ECO (design review, finding 52). This
  was not measured again on release 2.3.
- The hold and SLVT fixes that the traces found on the release 2.0
  placement failed setup by 342.6 ps on the 2.1 placement and are not in
  the flow (run record top-2.1).
- The VDD_SPLAT and VSS drops count each tile at the most active row's
  power, applied at its supply pins.
- The stuck-at figures are estimates from 34 random patterns on 1,000
  sampled faults a level, not ATPG, and were not run on release 2.3. They
  depend on the chain order, since the chain loads are drawn in chain
  order (run record fault-sample, section 8).
- The normalizer's equality with release 1.2 joins three proved parts by a
  written argument (specification, section 12.7).
- The tile's timing views carry the router's joint-input term, pessimistic
  by up to 12.4 ps at the level above (integration notes, section 10.3).
- `test_mode` stays held by case analysis, so its own transitions are not
  timed. The rtl check rests some compare points on random cycles, and DRC
  runs on a sample of windows.


## Tools

The project needs the installed sign-off command `signoff`: only its
SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence tools, their versions and the steps each runs are in
`tools/README.rst`. Open tools draw the pictures, merge the GDS, time the
flat netlist (OpenSTA) and run the proofs of one mutant and of the gating
patches (SBY and Yosys).

## Building

    make signoff        # release 2.3: both levels to GDS in build/r23, sign-off of tile and top, own checks, hand-off
    make layout-2.3     # release 2.3 tile and top to GDS and views, in build/r23
    make handoff        # release 2.3 views, IR maps, isolation runs, manifest
    make signoff-release-2.1  # release 2.1 rebuilt in build/spares, its sign-off, own checks and hand-off
    make signoff-release-2.0  # release 2.0 rebuilt in build/gated, its sign-off, own checks and hand-off
    make signoff-release-1.0  # release 1.0 rebuilt in build/, sign-off of its tile and top
    make readme-picture-2.3   # the picture above, from the final pictures
    make fault-sample   # sampled stuck-at coverage of tile and top (outside CI)
    make fault-trace    # the same faults on the 2.0 and 2.1 tiles (outside CI, after layout-2.0 and layout-2.1)
    bash .ci/run        # the checks of every landing

A target of release 2.3 that is not listed runs in its folder as `make
BUILD=build/r23 RELEASE=2.3 TARGET`, for example `check-gates`,
`check-gates-fault`, `check-spares`, `power-rows`, `check-aborted-bench`,
`check-rail-bench` and `check-rail-bench-2.2`. Release 2.1 targets run with
`BUILD=build/spares RELEASE=2.1`, release 2.0 targets with
`BUILD=build/gated RELEASE=2.0`, and the release 1.0 targets in `build/`.

The ECOs of releases 1.1 (STATUS.IDLE), 1.2 (test mode) and 2.2
(STATUS.ABORTED) are scripts and make files that the build no longer
includes (`flow/eco.mk`, `flow/eco_scan.mk`, `flow/aborted.mk`,
`tests/eco.mk`, `flow/eco_idle.tcl`, `flow/eco_scan.tcl`,
`flow/eco_aborted.tcl`). They run at commit `ed6d5b3`, with `make
signoff-release-1.2` and, for release 2.2, `make signoff` there. Their
patches of RTL, model and bench stay in use as the sources of release 2.3.

`build/` holds every output and is never committed. A sign-off run with
`--only` takes its own `--out`.
