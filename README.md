# Pitcairn-SSR

Pitcairn-SSR is the surfel splat renderer partition of a 3D-mapping SoC, in
ASAP7 at 1.0 GHz. It renders 8x8-pixel screen tiles in two passes over a
surfel list: pass 1 keeps each pixel's nearest covered depth, pass 2 adds
confidence-weighted depth, normal and color terms from the surfels in a
depth band behind it, and a flush normalizes every pixel and streams it east.
Eight hardened tiles (`ssr_tile`, one pixel row each) sit on the switched
rail VDD_SPLAT under an always-on top (`ssr_top`) on VDD.

![Routed tile](runs/img/tile-route-first.png)

The specification is in `doc/interface.rst` (ports, formats, registers,
behaviour) and `doc/spec.rst` (units, pipeline, floorplan, budgets). The plan
review is in `doc/design_review.rst`, and the runs are in `runs/`.

## Status

The figures below come from the runs named, on commit `26a9b80` for the tile
and the RTL, unless a row says otherwise. Neither level is signed off yet.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Tile setup at SS (func) | >= 0 | +27.7 ps | tile whole sign-off | met |
| Tile hold at SS and FF | >= 0 | +26.5 ps SS, +10.1 ps FF | tile whole sign-off | met |
| Tile static IR drop | <= 0.4% | 0.352% | tile whole sign-off | met |
| Tile cells | <= 46,000 (x1.5 at synthesis) | 17,740 synthesized, 19,278 placed | tile whole sign-off | met |
| Tile SLVT share | <= 32% | 14.4% | check-slvt | met |
| Tile starting utilization | 58% | 57.9% at floorplan, 65.6% routed | check-tile | met |
| Tile DRC, LVS, routing | clean | clean | tile whole sign-off | met |
| Tile gate-level runs | pass | fail from the all-ones start (bench judged BVALID before reset) | tile gatesim | open |
| Surfel to last update | <= 16 cycles | 13 (rows 0-3), 14 (rows 4-7) | check-iso latency, spec 5.1 | met |
| Tile output to pixel port | <= 14 cycles | 9 (rows 0-3), 8 (rows 4-7) | check-iso latency, spec 5.1 | met |
| Throughput | >= 100% | 100% | bench workload | met |
| Coverage, lines and branches | >= 90% | 99.5%, 98.6% | tile sign-off | met |
| Mutants caught | >= 85%, >= 70% control | 100%, 95% | tile sign-off | met |
| Top setup and hold, all modes | >= 0 | -127 ps setup at the trial tree | top-place-spine | open |
| Top static IR drop | <= 2.0% | not measured | | open |
| Top starting utilization | 54% a logic region | 32.3% west, 53.4% east | check-top | met |
| Spine M4 and M6 use | <= 70% | 72% worst cut | top-place-spine | open |
| Top SLVT share | <= 32% | 9.5% | check-slvt | met |
| Isolation simulation | no unknown at a top flop or output | none of 2,701 flops unknown | check-iso on the placed top | met (final netlist open) |
| Scan shift, 36 chains | every chain | tile 4 chains pass on the routed tile | check-shift | open at the top |

## Tools

The project needs the installed sign-off command `signoff`: only its
SIGNOFF PASS signs a level off. Synthesis, layout, simulation and
equivalence tools, their versions and the steps each runs are listed in
`tools/README.rst`. Open tools draw the pictures and merge the GDS.

## Building

    make synth-tile layout-tile      # tile to GDS and views
    make synth-top  detail-place-top # top through placement
    make checks                      # own checks: X, isolation, shift, SLVT
    bash .ci/run                     # the checks of every landing

`build/` holds every output and is never committed. Sign-off runs as
`signoff run signoff/NAME.toml`, each with its own `--out` when `--only` is
given.

## Open items

Every miss stands in `signoff/pending` with its figure.
