# Pitcairn-SSR

Release 1.1 is the build of commit `7a1111d`. It adds STATUS.IDLE, a
read-only bit that tells software when the block has drained, so that the
power-down sequence no longer loses a screen tile in its flush. The change was
made as an ECO on the routed release 1.0 top: 15 cells in free sites of the
west block and 49 rerouted nets, with no released cell moved or removed and
the tile unchanged (run record eco-idle). `make signoff` from a clean
checkout rebuilt release 1.0 with every figure of its release runs, applied
the ECO and gave SIGNOFF PASS in all three sign-off configurations (tile, top and ECO top) with every
own check passing, and `signoff run --release` gave SIGNOFF PASS in all three
with nothing pending (run record release-1.1). `make handoff` delivers the
ECO top with the release 1.0 tile, and `doc/integration.rst` is written for
the SoC integrator.

Release 1.0 is the build of commit `82c7f8d` (run records signoff-clean and
release-1.0). Release 1.1 differs from it in the top's netlist, layout and
views, in the power-down sequence of the Interface Specification (section
3.3) and the integration notes (section 5.2), which now polls IDLE, and in
the hand-off, which now also holds the IR map of every rail, the isolation
runs and UPF files that name objects of the delivered netlists.

Pitcairn-SSR is the surfel splat renderer partition of a 3D-mapping SoC, in
ASAP7 at 1.0 GHz. It renders 8x8-pixel screen tiles in two passes over a
surfel list. Pass 1 keeps each pixel's nearest covered depth, pass 2 adds
confidence-weighted depth, normal and color terms from the surfels in a
depth band behind it, and a flush normalizes every pixel and streams it
east. Eight hardened tiles (`ssr_tile`, one pixel row each, L = 2 lanes) sit
on the switched rail VDD_SPLAT under an always-on top (`ssr_top`) on VDD.

![Routed top and tile of release 1.1](runs/img/release-1.1-layout.png)

*Release 1.1, drawn by `make readme-picture` from the final databases of run
record release-1.1: the routed ECO top (405.3 x 114.2 um, left) and one
routed tile (91.2 x 50.8 um, right, at a larger scale). The 15 ECO cells lie
in the narrow west block at the top's left edge (run record eco-idle).*

The Pitcairn-SSR Interface Specification (ports, formats, registers,
behaviour), the Pitcairn-SSR Specification (units, pipeline, floorplan,
budgets, the ECO plan), the integration notes, the design review and the
verification plan are in `doc/`. The run table and the run records are in
`runs/`.

## Status

The figures below come from the release-1.1 runs on the build of commit
`7a1111d`: the tile's from its configuration and the top's from the ECO
configuration, unless the Run column names another record. The tile's
figures are those of release 1.0. RTL freeze stands at `7c88e85`, the
STATUS.IDLE change is the patch set in `eco/`, and the outline is fixed in
the layout settings and held by the locked goals.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, every mode | >= 0 | tile +27.7 ps, top +40.9 ps | release-1.1 | met |
| Hold at FF, every mode | >= 0 | tile +10.1 ps, top +9.8 ps | release-1.1 | met |
| Flat timing, top with tiles, 4 modes | >= 0 | +23.3 ps setup (func_on SS), +7.3 ps hold (shift and capture FF) | release-1.1 | met |
| Top timing views against flat timing | within 5 ps | SS 1.38 ps, FF 0.74 ps over 1,848 arcs | release-1.1 | met |
| Static IR drop, tile share | <= 0.4% | 0.352% (VSS) | release-1.1 | met |
| Static IR drop, top share | <= 2.0% | VDD 1.61%, VDD_SPLAT 1.15%, VSS 1.74% | release-1.1 | met (estimate) |
| Combined IR drop (tile plus top), workload and 1.25 x workload | <= 3% at 1.25 x | VDD 1.61% and 2.01%, VDD_SPLAT 1.45% and 1.81%, VSS 2.09% and 2.62% | ir-rows, release-1.1 | met (estimate) |
| Tile power in the top's IR | most active row | u_tile3, 7.825 mW (rows 7.803 to 7.825) | ir-rows, release-1.1 | met |
| Cells | 46,000 tile, 30,000 top | 17,740 tile, 13,484 top synthesized; 19,278 and 21,150 placed (175,374 in all) | release-1.1 | met |
| ECO cells added, removed, moved | <= 24, 0, 0 | 15, 0, 0; 49 nets rerouted | eco-idle, release-1.1 | met |
| ECO frozen release | ports, pins, pin order, outline, placement | 0 changes in each | release-1.1 | met |
| Die area (outline goal) | 4,630 um2 tile, 46,300 um2 top | 4,629.6 and 46,289 um2 | release-1.1 | met |
| Starting utilization | 58% tile, 54% a top block | 57.9% tile, 32.1% west, 53.5% east | signoff-clean | met |
| Channels | <= 12 um | spine 11.61 um, columns 4.03 um | signoff-clean | met |
| SLVT share | <= 32% a level | 15.3% tile, 4.4% top | release-1.1 | met |
| Spine M4 and M6 use | <= 70% | 61.4% worst cut | top-route-first | met |
| Surfel accepted to last update | <= 16 cycles | 13 (rows 0-3, row 0 measured), 14 (rows 4-7) | release-1.1 | met |
| Tile output to pixel port | <= 14 cycles | 9 (rows 0-3, row 0 measured), 8 (rows 4-7) | release-1.1 | met |
| Throughput | >= 100% | 100% | release-1.1 | met |
| STATUS.IDLE against the model | every case of section 7.1 | runs idle and idle_power pass; 10 of 10 IDLE mutants caught | release-1.1 | met |
| Isolation, final netlist | no unknown | none of 2,548 top flip-flops or any output; rail loss with ISO at 0 known by edge 13 (TDATA unknown only with TVALID 0) | release-1.1 | met |
| Scan shift | 36 chains | 36 chains, longest 818 (the two IDLE registers are not on a chain) | release-1.1 | met |
| Coverage, lines and branches | >= 90% | 99.0% and 98.3% (top), 99.5% and 98.6% (tile) | release-1.1 | met |
| Mutants | 85% all, 70% control | top 96.7% and 90% by the main bench, which a release counts (100% and 95% with the boundary bench); tile 100% and 95% | release-1.1 | met |
| DRC, LVS, routing | clean | clean at both levels | release-1.1 | met |

## Open

Nothing fails in any configuration, and `signoff/pending` does not exist.

What was not checked, or rests on an estimate, is written in the run
records, the verification plan and the integration notes:

- The VDD_SPLAT and VSS drops count each tile at the most active row's
  power, applied at its supply pins.
- The two IDLE registers are not on a scan chain, so the IDLE logic is not
  tested by scan. Reads cannot sample IDLE at every clk_cfg edge, so a
  change that lasts one cycle on a clk_cfg edge is not seen by the bench.
- At the top the TILE_COUNT bit 21 mutant is killed only by check-count on
  the RTL, and the two clamp mutants only by the extra boundary bench, which
  a release does not count. The tile's one survivor is proved to change no
  output for the tile resets that the top makes (check-accum).
- The rtl check rests 306 of 8,986 compare points on random cycles, and DRC
  runs on a sample of windows.
- Release 1.1 was built on a newly installed machine. Two builds there are
  the same byte for byte (GDS aside), and every release 1.0 figure is
  unchanged, but their DEFs were not compared with the release 1.0 build, which is gone with its
  machine. Their SHA-256 sums are in run record release-1.1.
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

    make signoff        # release 1.0 to GDS, the ECO, three sign-off runs, own checks, hand-off
    make layout-tile    # the tile to GDS and its views
    make layout-top     # the release 1.0 top to GDS and its views
    make eco-layout     # the STATUS.IDLE ECO on the routed top, its GDS, views and pictures
    make eco-equiv      # the patched synthesis and the ECO netlist proved against the patched RTL
    make eco-checks     # own checks and flat timing on the ECO netlist
    make check-eco-mutants  # the IDLE mutants against the patched bench
    make handoff        # release 1.1 views (tile 1.0, ECO top), IR maps, isolation runs, manifest
    make checks         # own checks: X after reset, isolation, shift, SLVT, carries, proof
    make check-flat     # flat timing of top and tiles in every mode (-j4)
    make check-views    # the top's timing view against flat timing
    make power-rows     # the tile's power and IR for every tile row
    make readme-picture # the picture above, from the final pictures
    bash .ci/run        # the checks of every landing

`build/` holds every output and is never committed. A sign-off run with
`--only` takes its own `--out`.
