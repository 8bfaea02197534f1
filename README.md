# Pitcairn-SSR

Pitcairn-SSR is the surfel splat renderer partition of a 3D-mapping SoC, in
ASAP7 at 1.0 GHz. It renders 8x8-pixel screen tiles in two passes over a
surfel list. Pass 1 keeps each pixel's nearest covered depth, pass 2 adds
confidence-weighted depth, normal and color terms from the surfels in a
depth band behind it, and a flush normalizes every pixel and streams it
east. Eight hardened tiles (`ssr_tile`, one pixel row each, L = 2 lanes) sit
on the switched rail VDD_SPLAT under an always-on top (`ssr_top`) on VDD.

![Routed top, 405 x 114 um](runs/img/top-route-first.png)

The Pitcairn-SSR Interface Specification (ports, formats, registers,
behaviour), the Pitcairn-SSR Specification (units, pipeline, floorplan,
budgets), the design review and the verification plan are in `doc/`. The run
table and the run records are in `runs/`.

## Status

Both levels give SIGNOFF PASS (run records tile-signoff and top-signoff, on
commit `7ab892c`, whose RTL is that of `7c88e85`). RTL freeze is declared at
`7c88e85`. The project's own checks pass on the same layouts. The figures
below come from those runs.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, every mode | >= 0 | tile +27.7 ps, top +41.0 ps | sign-off slack | met |
| Hold at SS and FF, every mode | >= 0 | tile +10.1 ps, top +9.8 ps (FF) | sign-off slack | met |
| Flat timing, top with tiles | >= 0 | +23.8 ps setup (func_on SS), +8.2 ps hold (shift FF) | check-flat | met |
| Static IR drop, tile share | <= 0.4% | 0.352% | tile sign-off ir | met |
| Static IR drop, top share | <= 2.0% | VDD 1.61%, VDD_SPLAT 1.15%, VSS 1.74% | top sign-off ir | met (estimate, see top-signoff) |
| Cells | 46,000 tile, 30,000 top | 17,740 tile, 13,505 top at synthesis | sign-off size | met |
| SLVT share | <= 32% a level | 15.3% tile, 4.4% top | check-slvt | met |
| Starting utilization | 58% tile, 54% a top region | 57.9% tile, 32.3% west, 53.4% east | check-tile, check-top | met |
| Channels | <= 12 um | spine 11.6 um, columns 4.0 um | check-top | met |
| Spine M4 and M6 use | <= 70% | 61.4% worst cut | top-route-first | met |
| Surfel accepted to last update | <= 16 cycles | 13 (rows 0-3), 14 (rows 4-7) | interface 5.1, check-iso | met |
| Tile output to pixel port | <= 14 cycles | 9 (rows 0-3), 8 (rows 4-7) | interface 5.1, check-iso | met |
| Throughput | >= 100% | 100% | bench workload | met |
| Isolation, final netlist | no unknown | none of 2,546 top storage cells or outputs | check-iso | met |
| Scan shift | 36 chains | 36 chains, longest 818 | check-shift | met |
| Coverage, lines and branches | >= 90% | 98.9% and 98.3% (top), 99.5% and 98.6% (tile) | sign-off coverage | met |
| Mutants | 85% all, 70% control | 96.7% and 90% (top), 100% and 95% (tile) | sign-off mutants | met |
| DRC, LVS, routing | clean | clean at both levels | sign-off | met |

## Open

Nothing fails at either level. What was not checked, or rests on an
estimate, is written in the run records and the verification plan: the
VDD_SPLAT and VSS drop count each tile at its own run's power at its supply
pins, the rtl checks rest some compare points on random cycles, DRC runs on
a sample of windows, and three mutants survive with the reasons given in the
verification plan.

## Tools

The project needs the installed sign-off command `signoff`: only its
SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence tools, their versions and the steps each runs are in
`tools/README.rst`. Open tools draw the pictures, merge the GDS and time the
flat netlist.

## Building

    make signoff        # both levels to GDS, the sign-off command, own checks
    make layout-tile    # the tile to GDS and its views
    make layout-top     # the top to GDS and its views
    make checks         # own checks: X after reset, isolation, shift, SLVT
    make check-flat     # flat timing of top and tiles in every mode
    make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels
    bash .ci/run        # the checks of every landing

`build/` holds every output and is never committed. A sign-off run with
`--only` takes its own `--out`.
