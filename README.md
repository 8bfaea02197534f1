# Pitcairn-SSR

Pitcairn-SSR is the surfel splat renderer partition of a 3D-mapping SoC, in
ASAP7 at 1.0 GHz. Release 1.2 is the build of commit `1e3e257`. It completes
the test mode of release 1.1. `scan_en` is now timed as a test_clk input, 0
to 4000 ps after the rising edge, to every SE pin at the tile, at the top
and flat, and the top's port drives one buffer in place of an SE pin (run
record scan-enable-timing). The two IDLE registers are scan flip-flops on
chain 32, which grows from 817 to 819, and a capture simulation runs through
all 36 chains of the final netlists (run record capture-sim). The top change
is a second ECO on the routed release 1.1 top: 7 cells added and 2 removed
in free sites, 17 nets rerouted, no released cell moved, the tile and the
RTL unchanged (run record eco-scan). `make signoff` from a clean checkout
rebuilt releases 1.0 and 1.1, applied the ECO and gave SIGNOFF PASS on the
tile and the release 1.2 top with every own check passing, and `signoff run
--release` gave SIGNOFF PASS on both with nothing pending (run record
release-1.2). `make handoff` delivers the release 1.2 top with the release
1.0 tile, and `doc/integration.rst` is written for the SoC integrator.

Release 1.1 is the build of commit `7a1111d` (run record release-1.1) and
release 1.0 that of `82c7f8d` (run records signoff-clean and release-1.0).
Release 1.2 differs from release 1.1 in the top's netlist, layout and views,
in the scan_enable mode of both levels' sign-off, flat timing and hand-off
SDC, in the scan description of the integration notes (section 9), which
drops the rule that `scan_en` changes on the falling edge, and in the
test-mode rule, which the shift and capture benches now check.

The block renders 8x8-pixel screen tiles in two passes over a
surfel list. Pass 1 keeps each pixel's nearest covered depth, pass 2 adds
confidence-weighted depth, normal and color terms from the surfels in a
depth band behind it, and a flush normalizes every pixel and streams it
east. Eight hardened tiles (`ssr_tile`, one pixel row each, L = 2 lanes) sit
on the switched rail VDD_SPLAT under an always-on top (`ssr_top`) on VDD.

![Routed top and tile of release 1.2](runs/img/release-1.2-layout.png)

*Release 1.2, drawn by `make readme-picture` from the final databases of run
record release-1.2: the routed top (405.3 x 114.2 um, left) and one routed
tile (91.2 x 50.8 um, right, at a larger scale). The two scan flip-flops of
the test mode ECO lie in the narrow west block at the top's left edge, and
its five buffers next to the `scan_en` pin near the south-east corner (run
record eco-scan).*

The Pitcairn-SSR Interface Specification (ports, formats, registers,
behaviour), the Pitcairn-SSR Specification (units, pipeline, floorplan,
budgets, the ECO plan), the integration notes, the design review and the
verification plan are in `doc/`. The run table and the run records are in
`runs/`.

## Status

The figures below come from the release-1.2 runs on the build of commit
`1e3e257`: the tile's from its configuration and the top's from the
configuration of the test mode ECO, unless the Run column names another
record. The tile is that of release 1.0. RTL freeze stands at `7c88e85`,
the STATUS.IDLE change is the patch set in `eco/`, the test mode change is
the script `flow/eco_scan.tcl`, and the outline is fixed in the layout
settings and held by the locked goals.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, every mode | >= 0 | tile +27.7 ps, top +40.8 ps | release-1.2 | met |
| Hold at FF, every mode | >= 0 | tile +10.1 ps, top +9.8 ps | release-1.2 | met |
| `scan_en` timing, 0 to 4000 ps from test_clk, hold at SS and FF | >= 0 | top +79.4 ps SS, +24.3 ps FF; tile alone +39.5 and +15.2 ps; flat into the tiles +404.5 and +189.7 ps | scan-enable-timing, release-1.2 | met |
| `scan_en` buffering | no SE pin on a port net, slew and capacitance in limits | the top port drives one BUFx4; no pin over its limit in the scan_enable mode at any corner | eco-scan, release-1.2 | met |
| Flat timing, top with tiles, 5 modes | >= 0 | +23.3 ps setup (func_on SS), +7.3 ps hold (shift, capture and scan_enable FF) | release-1.2 | met |
| Top timing views against flat timing | within 5 ps | SS 1.38 ps, FF 0.74 ps over 1,848 arcs | release-1.2 | met |
| Static IR drop, tile share | <= 0.4% | 0.352% (VSS) | release-1.2 | met |
| Static IR drop, top share | <= 2.0% | VDD 1.61%, VDD_SPLAT 1.15%, VSS 1.74% | release-1.2 | met (estimate) |
| Combined IR drop (tile plus top), workload and 1.25 x workload | <= 3% at 1.25 x | VDD 1.61% and 2.01%, VDD_SPLAT 1.45% and 1.81%, VSS 2.09% and 2.62% | ir-rows, release-1.2 | met (estimate) |
| Tile power in the top's IR | most active row | u_tile3, 7.825 mW (rows 7.803 to 7.825) | ir-rows | met |
| Cells | 46,000 tile, 30,000 top | 17,740 tile, 13,484 top synthesized; 19,278 and 21,155 placed (175,379 in all) | release-1.2 | met |
| Test mode ECO cells added, removed, moved | <= 21, 2, 0 | 7, 2, 0; 17 nets rerouted | eco-scan, release-1.2 | met |
| Test mode ECO frozen release 1.1 | ports, pins, pin order, outline, placement, clock tree | 0 changes in each | release-1.2 | met |
| STATUS.IDLE ECO cells added, removed, moved | <= 24, 0, 0 | 15, 0, 0; 49 nets rerouted | eco-idle, release-1.1 | met |
| Die area (outline goal) | 4,630 um2 tile, 46,300 um2 top | 4,629.6 and 46,289 um2 | release-1.2 | met |
| Starting utilization | 58% tile, 54% a top block | 57.9% tile, 32.1% west, 53.5% east | signoff-clean | met |
| Channels | <= 12 um | spine 11.61 um, columns 4.03 um | signoff-clean | met |
| SLVT share | <= 32% a level | 15.3% tile, 4.4% top | release-1.2 | met |
| Spine M4 and M6 use | <= 70% | 61.4% worst cut | top-route-first | met |
| Surfel accepted to last update | <= 16 cycles | 13 (rows 0-3, row 0 measured), 14 (rows 4-7) | release-1.2 | met |
| Tile output to pixel port | <= 14 cycles | 9 (rows 0-3, row 0 measured), 8 (rows 4-7) | release-1.2 | met |
| Throughput | >= 100% | 100% | release-1.2 | met |
| STATUS.IDLE against the model | every case of section 7.1 | runs idle and idle_power pass; 10 of 10 IDLE mutants caught | release-1.2 | met |
| Isolation, final netlist | no unknown | none of 2,548 top flip-flops or any output; rail loss with ISO at 0 known by edge 13 (TDATA unknown only with TVALID 0) | release-1.2 | met |
| Scan shift | 36 chains | 36 chains, longest 819 (chain 32 with both IDLE registers) | release-1.2 | met |
| Capture simulation, final netlists | no wrong or unknown bit | 34 loads through 36 chains: 819,944 chain bits and 7,266 output bits on the top with its tiles, 91,698 and 6,552 on the tile; planted stuck net, reordered chain, lost pulse and a root mux on `scan_en` each fail it | capture-sim, release-1.2 | met |
| Test mode rule in the benches | asserted | checker in the shift and capture benches; fails a change with test_clk high and a reset low | release-1.2 | met |
| Stuck-at coverage, sampled | none set | tile 82.6% (80.1% to 84.8%), top 83.9% (81.5% to 86.0%), 1,000 faults a level, estimates from random patterns | fault-sample | recorded |
| Coverage, lines and branches | >= 90% | 99.0% and 98.3% (top), 99.5% and 98.6% (tile) | release-1.2 | met |
| Mutants | 85% all, 70% control | top 96.7% and 90% by the main bench, which a release counts (100% and 95% with the boundary bench); tile 100% and 95% | release-1.2 | met |
| DRC, LVS, routing | clean | clean at both levels | release-1.2 | met |

## Open

Nothing fails in the tile or the release 1.2 top configuration, and
`signoff/pending` does not exist.

What was not checked, or rests on an estimate, is written in the run
records, the verification plan and the integration notes:

- The VDD_SPLAT and VSS drops count each tile at the most active row's
  power, applied at its supply pins.
- The stuck-at figures are estimates from 34 random patterns on 1,000
  sampled faults a level, not ATPG. A fault that leaves an unknown at a
  compared bit counts as undetected, which holds most clock-net faults. The
  top's faults run with tile stand-ins, so a tile clock stuck at 0 is not
  seen there.
- The capture simulation's evaluator reads the same netlist as the
  simulator, so a logic fault of the netlist passes both. Equivalence
  covers the function. The capture runs untimed cell models.
- `test_mode` stays held by case analysis, so its own transitions are not
  timed. The benches check that it changes only with every clock low.
- The tile's timing views carry no `scan_en` arcs, so the top's sign-off
  does not reach the tile SE pins. Flat timing covers them.
- Reads cannot sample IDLE at every clk_cfg edge, so a change that lasts one
  cycle on a clk_cfg edge is not seen by the bench.
- At the top the TILE_COUNT bit 21 mutant is killed only by check-count on
  the RTL, and the two clamp mutants only by the extra boundary bench, which
  a release does not count. The tile's one survivor is proved to change no
  output for the tile resets that the top makes (check-accum).
- The rtl check rests 307 of 8,986 compare points on random cycles, and DRC
  runs on a sample of windows. The test mode ECO's netlist is proved with
  its two scan flip-flops under their synthesized names, since the proof
  pairs registers by name (`tools/README.rst`).
- The sign-off counts 17 rerouted nets for the test mode ECO and the
  script lists 16. The extra one was not traced.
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

    make signoff        # releases 1.0 and 1.1 to GDS, the test mode ECO, sign-off of tile and 1.2 top, own checks, hand-off
    make signoff-release-1.0  # the release 1.0 top's own configuration
    make signoff-release-1.1  # the release 1.1 top's own configuration
    make scan-layout    # the test mode ECO on the routed release 1.1 top, its GDS, views and pictures
    make scan-equiv     # the release 1.2 top netlist proved against the patched RTL
    make scan-checks    # own checks and flat timing in five modes on the release 1.2 top
    make check-capture  # the capture simulation on the tile, the top and the top with its tiles
    make check-capture-fault  # the failing runs that the capture check must catch
    make check-test-mode-rule # the test mode checker on legal and illegal sequences
    make fault-sample   # sampled stuck-at coverage of tile and top (outside CI)
    make layout-tile    # the tile to GDS and its views
    make layout-top     # the release 1.0 top to GDS and its views
    make eco-layout     # the STATUS.IDLE ECO on the routed top, its GDS, views and pictures
    make eco-equiv      # the patched synthesis and the ECO netlist proved against the patched RTL
    make eco-checks     # own checks and flat timing on the ECO netlist
    make check-eco-mutants  # the IDLE mutants against the patched bench
    make handoff        # release 1.2 views (tile 1.0, test mode ECO top), IR maps, isolation runs, manifest
    make checks         # own checks: X after reset, isolation, shift, SLVT, carries, proof
    make check-flat     # flat timing of top and tiles in every mode (-j4)
    make check-views    # the top's timing view against flat timing
    make power-rows     # the tile's power and IR for every tile row
    make readme-picture # the picture above, from the final pictures
    bash .ci/run        # the checks of every landing

`build/` holds every output and is never committed. A sign-off run with
`--only` takes its own `--out`.
