# Pitcairn-SSR

Release 1.0 is the build of commit `82c7f8d`. A `make signoff` from a clean
checkout gave SIGNOFF PASS at both levels with every own check passing (run
record signoff-clean), and `signoff run --release` on that build gave SIGNOFF
PASS at both levels with nothing pending (run record release-1.0). The
hand-off views of both levels and their manifest are built by `make
handoff`, and `doc/integration.rst` is written for the SoC integrator.

Pitcairn-SSR is the surfel splat renderer partition of a 3D-mapping SoC, in
ASAP7 at 1.0 GHz. It renders 8x8-pixel screen tiles in two passes over a
surfel list. Pass 1 keeps each pixel's nearest covered depth, pass 2 adds
confidence-weighted depth, normal and color terms from the surfels in a
depth band behind it, and a flush normalizes every pixel and streams it
east. Eight hardened tiles (`ssr_tile`, one pixel row each, L = 2 lanes) sit
on the switched rail VDD_SPLAT under an always-on top (`ssr_top`) on VDD.

![Routed top and tile of release 1.0](runs/img/release-1.0-layout.png)

*Release 1.0, drawn from the final databases of run record signoff-clean,
which release-1.0 signed off: the routed top (405.3 x 114.2 um, left) and
one routed tile (91.2 x 50.8 um, right, at a larger scale).*

The Pitcairn-SSR Interface Specification (ports, formats, registers,
behaviour), the Pitcairn-SSR Specification (units, pipeline, floorplan,
budgets), the integration notes, the design review and the verification
plan are in `doc/`. The run table and the run records are in `runs/`.

## Status

The figures below come from the release-1.0 and signoff-clean runs on the
build of commit `82c7f8d`, unless the Run column names another record. RTL
freeze stands at `7c88e85`, and the outline is fixed in the layout settings
and held by the locked goals.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, every mode | >= 0 | tile +27.7 ps, top +41.0 ps | release-1.0 | met |
| Hold at FF, every mode | >= 0 | tile +10.1 ps, top +9.8 ps | release-1.0 | met |
| Flat timing, top with tiles, 4 modes | >= 0 | +23.8 ps setup (func_on SS), +7.3 ps hold (shift and capture FF) | signoff-clean | met |
| Top timing views against flat timing | within 5 ps | SS 1.38 ps over 1,848 arcs; FF 0.74 ps on the same layouts at commit `247212d` | signoff-clean, views | met |
| Static IR drop, tile share | <= 0.4% | 0.352% (VSS) | release-1.0 | met |
| Static IR drop, top share | <= 2.0% | VDD 1.61%, VDD_SPLAT 1.15%, VSS 1.74% | release-1.0 | met (estimate) |
| Combined IR drop (tile plus top), workload and 1.25 x workload | <= 3% at 1.25 x | VDD 1.61% and 2.01%, VDD_SPLAT 1.45% and 1.81%, VSS 2.09% and 2.62% | ir-rows, release-1.0 | met (estimate) |
| Tile power in the top's IR | most active row | u_tile3, 7.825 mW (rows 7.803 to 7.825) | ir-rows, signoff-clean | met |
| Cells | 46,000 tile, 30,000 top | 17,740 tile, 13,505 top synthesized; 19,278 and 21,135 placed (175,359 in all) | release-1.0 | met |
| Die area (outline goal) | 4,630 um2 tile, 46,300 um2 top | 4,629.6 and 46,289 um2 | release-1.0 | met |
| Starting utilization | 58% tile, 54% a top block | 57.9% tile, 32.1% west, 53.5% east | signoff-clean | met |
| Channels | <= 12 um | spine 11.61 um, columns 4.03 um | signoff-clean | met |
| SLVT share | <= 32% a level | 15.3% tile, 4.4% top | signoff-clean | met |
| Spine M4 and M6 use | <= 70% | 61.4% worst cut | top-route-first | met |
| Surfel accepted to last update | <= 16 cycles | 13 (rows 0-3, row 0 measured), 14 (rows 4-7) | signoff-clean | met |
| Tile output to pixel port | <= 14 cycles | 9 (rows 0-3, row 0 measured), 8 (rows 4-7) | signoff-clean | met |
| Throughput | >= 100% | 100% | release-1.0 | met |
| Isolation, final netlist | no unknown | none of 2,546 top flip-flops or any output; rail loss with ISO at 0 known by edge 13 (TDATA unknown only with TVALID 0), run at commit `247212d` | signoff-clean | met |
| Scan shift | 36 chains | 36 chains, longest 818 | signoff-clean | met |
| Coverage, lines and branches | >= 90% | 98.9% and 98.3% (top), 99.5% and 98.6% (tile) | release-1.0 | met |
| Mutants | 85% all, 70% control | 96.7% and 90% (top, main bench, as a release counts), 100% and 95% with the boundary bench; 100% and 95% (tile) | release-1.0 | met |
| DRC, LVS, routing | clean | clean at both levels | release-1.0 | met |

## Open

Nothing fails at either level, and `signoff/pending` does not exist.

What was not checked, or rests on an estimate, is written in the run
records, the verification plan and the integration notes:

- The VDD_SPLAT and VSS drops count each tile at the most active row's
  power, applied at its supply pins.
- At the top one mutant survives the sign-off's own runs (TILE_COUNT bit
  21), which the project's check-count kills on the RTL, and two clamp
  mutants are killed only by the extra boundary bench, which a release does
  not count. The tile's one survivor is proved to change no output for the
  tile resets that the top makes (check-accum).
- The rtl check rests 307 of 8,980 compare points on random cycles, and DRC
  runs on a sample of windows.
- No simulation runs capture, and the transitions of `scan_en` and
  `test_mode` are not timed.
- The router's timer reads the func_off normalizer paths 193 ps worse than
  the sign-off's timer because of a term of its own (`tools/README.rst`),
  so flat timing runs in OpenSTA.

## Tools

The project needs the installed sign-off command `signoff`: only its
SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence tools, their versions and the steps each runs are in
`tools/README.rst`. Open tools draw the pictures, merge the GDS, time the
flat netlist (OpenSTA) and run the one mutant proof (SBY).

## Building

    make signoff        # both levels to GDS, hand-off, the sign-off command, own checks
    make layout-tile    # the tile to GDS and its views
    make layout-top     # the top to GDS and its views
    make handoff        # views of both levels and build/handoff/MANIFEST.tsv
    make checks         # own checks: X after reset, isolation, shift, SLVT, carries, proof
    make check-flat     # flat timing of top and tiles in every mode (-j4)
    make check-views    # the top's timing view against flat timing
    make power-rows     # the tile's power and IR for every tile row
    bash .ci/run        # the checks of every landing

`build/` holds every output and is never committed. A sign-off run with
`--only` takes its own `--out`.
