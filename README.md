# Pitcairn-SSR

Pitcairn-SSR is the surfel splat renderer partition of a 3D-mapping SoC, in
ASAP7 at 1.0 GHz. Release 2.2 is the newest release and is the build of
commit `a4bbfd4`; release 2.1 is the build of commit `8098543`, whose
layouts equal those of `a4bbfd4` byte for byte (the commits between them
change documents and run records only). Release 2.2 adds STATUS bit 5,
ABORTED, which tells software that an abort lost a screen tile (Interface
Specification, section 7.2), to the release 2.1 top as a metal-only ECO:
13 spare cells of the base layers are rewired and no cell is added, moved or
removed (Pitcairn-SSR Specification, section 14). Release 2.1 has the
function of release 2.0 and carries spare gates and spare scan flip-flops in
the base layers of both levels, 8 sets a tile and 17 at the top, with a
clock transition target of 80 ps (specification, section 13). Both levels
keep the outlines, pins, pin order and floorplan of release 2.0.

Release 2.1 was recorded from a fresh clone of `8098543` with `build/`
linked to an empty folder: `make signoff-release-2.1` synthesized and laid
out the 2.1 tile and top, gave SIGNOFF PASS on the tile (28 checks) and the
top (30 checks), ran every own check of release 2.1 and the hand-off, and
exited 0 in 116 minutes. `signoff run --release` then gave SIGNOFF PASS on
both, each with its own `--out`, and `make signoff-release-2.0` then
rebuilt release 2.0 on the same build and gave SIGNOFF PASS on its tile and
top (28 and 30 checks) with every own check and its hand-off, its layouts
byte for byte those of run record release-2.0 (run record release-2.1).

Release 2.2 was recorded from a fresh clone of `a4bbfd4`: `make signoff`,
which builds release 2.2, gave SIGNOFF PASS on the 2.1 tile (28 checks)
and the 2.2 top (31 checks, frozen, goals and record included), ran every
own check of release 2.2 and the hand-off, and exited 0 in 92 minutes;
`signoff run --release` gave SIGNOFF PASS on both. `make
signoff-release-2.1` then ran once on the same build: SIGNOFF PASS on both
2.1 levels and every own check passed, but its hand-off stopped, since the
hand-off folder, which releases 2.1 and 2.2 share, still held the 2.2 top's
GDS copy, newer by date than the 2.1 top's GDS, and the IR map step refused
it. `make handoff` now empties the folder first (commit `4ddad7f`); with it
`make signoff-release-2.1` ran whole again on that build at commit
`4bae548` and exited 0 in 108 minutes (SIGNOFF PASS 28 and 30 checks, every
own check and the hand-off), and the 2.2 hand-off was made again after it
(run record release-2.2). The routed DEFs and netlists of both
clean builds equal those of the working build byte for byte. Releases 2.1
and 2.2 are signed off. The power at the workload is listed below against
release 2.0 and the bounds.

| Figure | Release 2.0 | Release 2.1 | Release 2.2 | Bound |
|---|---|---|---|---|
| Tile `power_mw` | 5.92 mW | 5.90 mW | (2.1 tile) | 6.25 mW |
| Top own power, `power_mw - macro_power_mw` | 4.35 mW | 4.04 mW | 4.04 mW | 6.35 mW |
| Top `power_mw`, tiles included | 51.85 mW | 51.38 mW | 51.38 mW | 56.5 mW |

Release 2.0 is the build of commit `d6ed4a1` (run record release-2.0),
release 1.2 that of `1e3e257`, release 1.1 that of `7a1111d` and release
1.0 that of `82c7f8d`. Each keeps its own target (`make
signoff-release-2.0`, `make signoff-release-1.2`). Their layouts rebuild
byte for byte: on the clean build of `8098543` the release 2.0, 1.0, 1.1
and 1.2 DEFs equal those of their run records. `make signoff-release-1.2`
ran whole on that build at commit `4bae548` and exited 0 in 116 minutes:
SIGNOFF PASS on the release 1.0 tile (28 checks) and the release 1.2 top
(31 checks), every own check of release 1.2 and its hand-off (run record
release-2.1).

The block renders 8x8-pixel screen tiles in two passes over a
surfel list. Pass 1 keeps each pixel's nearest covered depth, pass 2 adds
confidence-weighted depth, normal and color terms from the surfels in a
depth band behind it, and a flush normalizes every pixel and streams it
east. Eight hardened tiles (`ssr_tile`, one pixel row each, L = 2 lanes) sit
on the switched rail VDD_SPLAT under an always-on top (`ssr_top`) on VDD.

![Routed top and tile of release 2.2](runs/img/release-2.2-layout.png)

*Release 2.2, drawn by `make readme-picture-2.2` from the final databases of
the working build of commit `a4bbfd4`: the routed ECO top (405.3 x 114.2 um,
left) and one routed release 2.1 tile (91.2 x 50.8 um, right, at a larger
scale).*

The Pitcairn-SSR Interface Specification (ports, formats, registers,
behaviour), the Pitcairn-SSR Specification (units, pipeline, floorplan,
budgets, the ECO, gating and spare plans), the integration notes, the
design review and the verification plan are in `doc/`. The run table and
the run records are in `runs/`.

## Status

The figures below come from the working build of commit `a4bbfd4` in
`build/spares`, whose DEFs and netlists the clean builds of `a4bbfd4` and
`8098543` repeat byte for byte: the sign-off configurations `signoff/ssr_tile_spares.toml`
(release 2.1 tile), `signoff/ssr_top_spares.toml` (release 2.1 top) and
`signoff/ssr_top_aborted.toml` (release 2.2 top), and the project's checks
on those layouts, unless the Run column names another record.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sign-off, release 2.1 tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks, and release bars, on the clean builds of `8098543` and `a4bbfd4` | release-2.1, release-2.2 | met |
| Sign-off, release 2.1 top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, and release bars, on the clean builds of `8098543` and `a4bbfd4` | release-2.1 | met |
| Sign-off, release 2.2 top | SIGNOFF PASS | SIGNOFF PASS, 31 checks, frozen, goals and record included, on the clean build; release bars passed on tile and top | release-2.2 | met |
| Power at the workload | 6.25 mW tile, 6.35 mW top own, 56.5 mW top | tile 5.90; 2.1 top 4.04 own and 51.38; 2.2 top 4.04 own and 51.38 mW | spares-2.1, eco-aborted | met |
| Setup at SS, every mode | >= 0 | tile +30.3 ps, 2.1 top +44.1 ps, 2.2 top +44.3 ps | spares-2.1, eco-aborted | met |
| Hold at FF, every mode | >= 0 | tile +5.2 ps, 2.1 top +10.2 ps, 2.2 top +10.2 ps | spares-2.1, eco-aborted | met |
| Flat timing, top with tiles, 5 modes | >= 0 | 2.1: +24.5 ps setup (func_on SS), +7.9 ps hold (shift, capture, scan_enable FF); 2.2: +24.6 and +7.9 ps | spares-2.1, eco-aborted | met |
| Top timing views against flat timing | within 5 ps | 2.1: SS 1.52 ps, FF 0.63 ps over 1,848 arcs | spares-2.1 | met |
| Spare sets | every cell within 25 um of a full set, as planned | tile 8 sets, largest 23.68 um; top 17 sets, largest 24.99 um; inputs tied, outputs open, no spare on a chain; the check fails 3 bad inputs | spares-2.1 | met |
| Clock transition | <= 80 ps at SS, TT and FF | tile 78.9, 50.5, 36.0 ps; top 70.9, 57.3, 53.3 ps | spares-2.1 | met |
| ECO base layers | no cell added, removed, moved or resized; base layers and V0, V7 to M9 kept | 0, 0, 0, 0; 33 nets rerouted (at most 36); opens M1 to M7 and V1 to V6 | eco-aborted | met |
| STATUS.ABORTED function | bench and mutants | 12 runs pass with the aborted run; 19 of 19 mutants caught; the run fails on the 2.1 RTL | eco-aborted | met |
| Netlists against RTL | proved | 2.1 tile and top by the sign-off's equiv and rtl; 2.2 ECO netlist and patched synthesis EQUIVALENT | eco-aborted | met |
| Static IR drop, top share | <= 2.0% | VDD 1.07%, VDD_SPLAT 0.87%, VSS 1.31% (2.2) | eco-aborted | met (estimate) |
| Static IR drop, tile share | <= 0.4% | 0.235% | spares-2.1 | met |
| Tile power in the top's IR and power | most active row | u_tile3, 5.918 mW (rows 5.894 to 5.918) | spares-2.1 | met |
| Cells | 46,000 tile, 30,000 top | 17,806 tile and 13,811 top synthesized; placed 19,731 and 22,272 with spares, 19,531 and 21,845 without | spares-2.1 | met |
| Die area (outline goal) | 4,630 um2 tile, 46,300 um2 top | 4,629.6 and 46,289 um2 | spares-2.1 | met |
| SLVT share | <= 32% a level | 17.3% tile, 20.1% top | spares-2.1, top-2.1 | met |
| Isolation, final netlist | no unknown | 5 runs pass on the 2.1 and the 2.2 top | spares-2.1, eco-aborted | met |
| Scan shift and capture | 36 chains, no wrong or unknown bit | longest 821 (2.1 and 2.2); capture of tile, top and top with tiles passes on both | spares-2.1, eco-aborted | met |
| Stuck-at coverage, sampled | none set | tile 76.1% (73.4% to 78.6%), 6 of 1,000 faults on spares; top in fault-sample; the fall from 81.5% is the draw of faults and patterns (same faults with the same loaded state: same outcome on both tiles) | fault-sample | recorded |
| Coverage, lines and branches | >= 90% | 98.99% and 97.91% (2.2 top), 99.5% and 98.6% (tile) | eco-aborted | met |
| Mutants | 85% all, 70% control | 2.2 top 100% and 90%, tile 100% and 95% | eco-aborted | met |
| DRC, LVS, routing | clean | clean at both levels and on the ECO top | spares-2.1, eco-aborted | met |
| Clean-checkout record of 2.1 and 2.2 | `make signoff`, `--release`, `make signoff-release-2.0` and `-2.1` | 2.1: clean build of `8098543`, `make signoff-release-2.1`, `--release` on both, `make signoff-release-2.0` and `make signoff-release-1.2` passed; 2.2: clean build of `a4bbfd4`, `make signoff` and `--release` on both passed, `make signoff-release-2.1` passed whole at `4bae548` after the hand-off fix `4ddad7f` | release-2.1, release-2.2 | met (2.1 recorded after 2.2 was built) |

## Open

Of the issue's release steps:

- Release 2.1 was recorded after release 2.2 was built, on a clean build
  of its own, since the order of the issue could no longer be kept.
- `make signoff-release-2.1` on the clean build of release 2.2 and `make
  signoff-release-1.2` on that of release 2.1 each passed whole in a
  second run: the first run of the former stopped at the shared hand-off
  folder (fixed in `4ddad7f`), that of the latter at the end of a
  session. In those second runs
  make did not prove the netlists again, since the proofs' inputs were
  those of the first runs, where they were EQUIVALENT.

What was not checked, or rests on an estimate, is written in the run
records, the verification plan and the integration notes:

- A change on the tile's lane flags or outputs cannot be made in metal
  alone, since 687 of the tile's endpoints keep less than the 170 ps that
  the spare plan allows an ECO (design review, finding 52).
- The release 2.2 ECO opens M1 to M7: the router took its two long nets to
  M7, and holding those masks by splicing the wiring was not done.
- The hold and SLVT fixes that the traces found on the release 2.0
  placement failed setup by 342.6 ps on the 2.1 placement and are not in
  the flow (run record top-2.1).
- The VDD_SPLAT and VSS drops count each tile at the most active row's
  power, applied at its supply pins.
- The stuck-at figures are estimates from 34 random patterns on 1,000
  sampled faults a level, not ATPG.
- The normalizer's equality with release 1.2 joins three proved parts by a
  written argument (specification, section 12.7).
- The tile's timing views and those of releases 1.0 to 1.2 carry the
  router's joint-input term, pessimistic by up to 12.4 ps at the level
  above (integration notes, section 10.3).
- The sampled stuck-at estimates depend on the chain order: the chain
  loads are drawn in chain order, so two layouts of one netlist get other
  patterns: on the same 600 faults the 2.0 and 2.1 tiles differed by
  -2.6, -2.7 and +1.0 points with pattern seeds 1 to 3, and by none with
  loads by flop name (run record fault-sample, section 8).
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

    make signoff        # release 2.2: 2.1 tile and top to GDS, the ECO, sign-off of tile and 2.2 top, own checks, hand-off
    make signoff-release-2.1  # release 2.1: sign-off of the 2.1 tile and top, own checks, hand-off
    make signoff-release-2.0  # release 2.0 rebuilt in build/gated, its sign-off, own checks and hand-off
    make signoff-release-1.2  # releases 1.0 and 1.1 rebuilt, the test mode ECO, release 1.2 sign-off and checks
    make layout-2.1     # release 2.1 tile and top to GDS and views, in build/spares
    make handoff        # release 2.2 views (2.1 tile, ECO top), IR maps, isolation runs, manifest
    make readme-picture-2.2   # the picture above, from the final pictures
    make fault-sample   # sampled stuck-at coverage of tile and top (outside CI)
    make fault-trace    # the same faults on the 2.0 and 2.1 tiles (outside CI, after layout-2.0 and layout-2.1)
    bash .ci/run        # the checks of every landing

A target of release 2.1 or 2.2 that is not listed runs in its folder as
`make BUILD=build/spares RELEASE=2.1 TARGET` (or `RELEASE=2.2`), for
example `check-spares`, `check-spares-fault`, `check-gates`, `power-rows`,
`aborted-layout`, `aborted-equiv`, `check-aborted-bench` and
`check-aborted-mutants`. Release 2.0 targets run with `BUILD=build/gated
RELEASE=2.0`, and the release 1.x targets in `build/`.

`build/` holds every output and is never committed. A sign-off run with
`--only` takes its own `--out`.
