# Pitcairn-SSR

Pitcairn-SSR is the surfel splat renderer partition of a 3D-mapping SoC, in
ASAP7 at 1.0 GHz. Release 2.0 is the build of commit `d6ed4a1`. It has the
function of release 1.2 and recovers power by clock gating: synthesis turns
the tile's register enables into 290 clock gates, and a patch set on the
top's RTL gates the normalizer pipeline on its input activity and the
surfel input's beat register on its load enable (Pitcairn-SSR
Specification, section 12). Both levels are laid out anew inside the
outlines, pins, pin order and floorplan of release 1.2. A clean checkout of
`d6ed4a1` with an empty `build/` ran `make signoff`, which gave SIGNOFF
PASS on the tile (28 checks) and the top (30 checks) with the three power
goals met, passed every own check and made the hand-off. `signoff run
--release` then gave SIGNOFF PASS on both, and `make signoff-release-1.2`
passed on the same build, sign-off, own checks and hand-off (run record
release-2.0). Release 2.0 is signed off. The power at the workload is listed below against release 1.2 and the
bounds of release 2.0.

| Figure | Release 1.2 | Release 2.0 | Bound |
|---|---|---|---|
| Tile `power_mw` | 7.81 mW | 5.92 mW | 6.25 mW |
| Top own power, `power_mw - macro_power_mw` | 8.47 mW | 4.35 mW | 6.35 mW |
| Top `power_mw`, tiles included | 71.07 mW | 51.85 mW | 56.5 mW |

Release 1.2 is the build of commit `1e3e257` (run record release-1.2),
release 1.1 that of `7a1111d` and release 1.0 that of `82c7f8d`. Each keeps
its own target, and `make signoff-release-1.2` still gives SIGNOFF PASS on
the release 1.2 tile and top. Release 2.0 differs from release 1.2 in the
tile and top netlists, layouts and views, in the top RTL (the patch set
`gating/gating_rtl.patch` after the STATUS.IDLE patches), in the tile's
timing views, which now carry the arcs of `scan_en` and the chain ports, and
in the rule that `core_rst_n` must be asserted after test mode (Interface
Specification, section 3.1). The top's timing views of release 2.0 are
written with the router's timer set as the sign-off timer reads the arcs
(integration notes, section 10.3).

The block renders 8x8-pixel screen tiles in two passes over a
surfel list. Pass 1 keeps each pixel's nearest covered depth, pass 2 adds
confidence-weighted depth, normal and color terms from the surfels in a
depth band behind it, and a flush normalizes every pixel and streams it
east. Eight hardened tiles (`ssr_tile`, one pixel row each, L = 2 lanes) sit
on the switched rail VDD_SPLAT under an always-on top (`ssr_top`) on VDD.

![Routed top and tile of release 2.0](runs/img/release-2.0-layout.png)

*Release 2.0, drawn by `make readme-picture-2.0` from the final databases of
run record release-2.0: the routed top (405.3 x 114.2 um, left) and one
routed tile (91.2 x 50.8 um, right, at a larger scale).*

The Pitcairn-SSR Interface Specification (ports, formats, registers,
behaviour), the Pitcairn-SSR Specification (units, pipeline, floorplan,
budgets, the ECO and gating plans), the integration notes, the design
review and the verification plan are in `doc/`. The run table and the run
records are in `runs/`.

## Status

The figures below come from the release-2.0 runs on the clean build of
commit `d6ed4a1`, from the configurations `signoff/ssr_tile_gated.toml` and
`signoff/ssr_top_gated.toml`, unless the Run column names another record.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Power at the workload | 6.25 mW tile, 6.35 mW top own, 56.5 mW top | 5.92, 4.35 and 51.85 mW | release-2.0 | met |
| Setup at SS, every mode | >= 0 | tile +31.4 ps, top +39.6 ps | release-2.0 | met |
| Hold at FF, every mode | >= 0 | tile +9.6 ps, top +10.8 ps | release-2.0 | met |
| `scan_en` timing, 0 to 4000 ps from test_clk | >= 0 | within the top's hold above, scan_enable mode at SS, TT and FF | release-2.0 | met |
| Flat timing, top with tiles, 5 modes | >= 0 | +25.2 ps setup (func_on SS), +9.7 ps hold (func_on, shift, capture and scan_enable FF) | release-2.0 | met |
| Top timing views against flat timing | within 5 ps | SS 1.85 ps, FF 0.81 ps over 1,848 arcs | release-2.0 | met |
| Static IR drop, tile share | <= 0.4% | 0.266% (VSS), rows 0.266% | release-2.0 | met |
| Static IR drop, top share | <= 2.0% | VDD 1.06%, VDD_SPLAT 0.88%, VSS 1.35% | release-2.0 | met (estimate) |
| Combined IR drop, 1.25 x workload | <= 3% | VDD 1.33%, VDD_SPLAT 1.43%, VSS 2.02% | release-2.0 | met (estimate) |
| Tile power in the top's IR and power | most active row | u_tile3, 5.937 mW (rows 5.913 to 5.937) | release-2.0 | met |
| Clock gates in the layout | gate within 40 um of its flip-flops, clock slew within limit, no gated flip-flop on another leaf | tile 290 gates, largest 35.7 um; clock slew at most 79.4 ps (SS) against 320 ps; every group on its own gate | release-2.0 | met |
| Clock slew at TT (sign-off) | <= 60 ps | tile 48.2 ps, top 31.6 ps | release-2.0 | met |
| Cells | 46,000 tile, 30,000 top | 17,806 tile, 13,751 top synthesized; 19,566 and 21,931 placed | release-2.0 | met |
| Die area (outline goal) | 4,630 um2 tile, 46,300 um2 top | 4,629.6 and 46,289 um2 | release-2.0 | met |
| Utilization of the frozen outlines | recorded | 58.3% tile, 32.4% west, 54.5% east | tile-2.0, top-2.0 | recorded |
| SLVT share | <= 32% a level | 17.3% tile, 20.7% top | release-2.0 | met |
| Surfel accepted to last update, tile output to pixel port | <= 16, <= 14 cycles | 13 and 14, 9 and 8 (function of release 1.2; the bench's latency checks pass) | release-2.0 | met |
| Throughput | >= 100% | 100% | release-2.0 | met |
| Isolation, final netlist | no unknown | 5 runs pass, rail loss known by edge 13 | release-2.0 | met |
| Scan shift | 36 chains | 36 chains, longest 821 | release-2.0 | met |
| Capture simulation, final netlists | no wrong or unknown bit | tile, top and top with tiles: 0 wrong, 0 unknown; the gates' latches modelled; 7 failing runs fail | capture-sim, release-2.0 | met |
| Netlists against RTL | proved | tile with the synthesis hints, top: EQUIVALENT | release-2.0 | met |
| Release 2.0 RTL against release 1.2 | proved at every register and output | surfel input by its miter; normalizer in three decided parts (datapath, levels, loads), joined by the argument of the specification, section 12.7; 18 modules unchanged | release-2.0 | met |
| Clock gate mutants | held shut and a cycle late caught | 38 of 42 sampled caught; the 4 survivors are held open (44 in a full tile sweep) | release-2.0 | met |
| Stuck-at coverage, sampled | none set | tile 81.5% (79.0% to 83.8%), top 82.6% (80.1% to 84.8%), 1,000 faults a level, estimates from random patterns | fault-sample | recorded |
| Coverage, lines and branches | >= 90% | 98.98% and 97.84% (top), 99.5% and 98.6% (tile) | release-2.0 | met |
| Mutants | 85% all, 70% control | top 100% and 90%, tile 100% and 95% | release-2.0 | met |
| DRC, LVS, routing | clean | clean at both levels | release-2.0 | met |

## Open

Nothing of release 2.0 is open at the sign-off or in the project's checks.

What was not checked, or rests on an estimate, is written in the run
records, the verification plan and the integration notes:

- The VDD_SPLAT and VSS drops count each tile at the most active row's
  power, applied at its supply pins, and the combined drop is the sum of
  two worst figures at different places.
- The stuck-at figures are estimates from 34 random patterns on 1,000
  sampled faults a level, not ATPG. The top's faults run with tile
  stand-ins.
- The capture simulation's evaluator reads the same netlist as the
  simulator, so a logic fault of the netlist passes both. It runs untimed
  cell models, and clock gate timing is left to the sign-off.
- The held-open gate mutants of the tile input registers survive the bench,
  since the registers they feed reload a value that has not changed.
- The normalizer's equality with release 1.2 joins three proved parts by a
  written argument (specification, section 12.7), which no tool runs. Its
  direct miter still runs and does not decide within its time-out.
- The tile's timing views of release 2.0, and the views of releases 1.0 to
  1.2, carry the router's joint-input term, which makes them pessimistic by
  up to 12.4 ps on setup and hold arcs of the tile's configuration inputs
  (integration notes, section 10.3).
- A core reset of 4 port cycles can leave the normalizer's last stage for
  one cycle after the reset as release 1.2 would not, with no pixel valid
  (design review, finding 49).
- `test_mode` stays held by case analysis, so its own transitions are not
  timed.
- The rtl check rests some compare points on random cycles, and DRC runs on
  a sample of windows.
- The router's timer reads the func_off normalizer paths worse than the
  sign-off's timer because of a term of its own (`tools/README.rst`), so
  flat timing runs in OpenSTA.

## Tools

The project needs the installed sign-off command `signoff`: only its
SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence tools, their versions and the steps each runs are in
`tools/README.rst`. Open tools draw the pictures, merge the GDS, time the
flat netlist (OpenSTA) and run the proofs of one mutant and of the gating
patches (SBY and Yosys).

## Building

    make signoff        # release 2.0: both levels to GDS, sign-off of tile and top, own checks, hand-off
    make signoff-release-1.2  # releases 1.0 and 1.1 rebuilt, the test mode ECO, release 1.2 sign-off and checks
    make signoff-release-1.0  # the release 1.0 top's own configuration
    make signoff-release-1.1  # the release 1.1 top's own configuration
    make layout-2.0     # release 2.0 tile and top to GDS and views, in build/gated
    make handoff        # release 2.0 views of both levels, IR maps, isolation runs, manifest
    make handoff-release-1.2  # release 1.2 views (tile 1.0, test mode ECO top)
    make readme-picture-2.0   # the picture above, from the final pictures
    make fault-sample   # sampled stuck-at coverage of tile and top (outside CI)
    bash .ci/run        # the checks of every landing

A target of release 2.0 that is not listed runs in its folder as `make
BUILD=build/gated RELEASE=2.0 TARGET`, for example `check-gates`,
`check-gate-mutants`, `check-gating-proof`, `check-capture` and
`power-rows`. The release 1.x targets (`scan-layout`, `scan-equiv`,
`scan-checks`, `eco-layout`, `eco-equiv`, `eco-checks`, `check-capture`)
run in `build/`.

`build/` holds every output and is never committed. A sign-off run with
`--only` takes its own `--out`.
