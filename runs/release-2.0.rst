.. ============================================================================
.. release-2.0.rst    Release 2.0: clock gating of tile and top
.. ============================================================================

=====================================
release-2.0: Release 2.0
=====================================

Release 2.0 is the build of commit ``d6ed4a1``. It has the function of
release 1.2 and gates the clocks of the tile's enabled registers and of the
top's normalizer and beat register (Pitcairn-SSR Specification, section
12; run records tile-2.0 and top-2.0). A fresh clone of ``d6ed4a1``, with
``build/`` linked to an empty folder, ran ``make signoff``: it synthesized
and laid out both levels in ``build/gated``, ran the sign-off command on
the tile and then the top, ran every own check of release 2.0 and made the
hand-off, and exited 0 after 115 minutes. The release 1.x layouts and the
release runs below ran beside it, so its time does not compare with
earlier builds. Both configurations gave SIGNOFF PASS, goals and record
included, and every own check passed.

While its own checks ran, ``signoff run --release`` was run on the tile and
then on the top of that build, each with its own ``--out``. Both gave
SIGNOFF PASS with the release bars (tile 28 checks, top 30), in 24 and 28
minutes. ``signoff/pending`` and ``tb/pending`` do not exist in the
project, so nothing is open at the sign-off. ``make signoff-release-1.2``
then ran once on the same build and gave SIGNOFF PASS on the release 1.0
tile (28 checks) and the release 1.2 top (31 checks), passed every own
check of release 1.2 and made its hand-off, and exited 0 after 101 minutes,
part of them beside CI. The release 1.x
layouts had been built in that build beside the release 2.0 sign-off, from
the same checkout, by ``make layout-tile layout-top eco-src eco-synth
eco-layout scan-layout``, and the routed DEFs of the release 1.0 tile and
top and of the release 1.1 and 1.2 tops equal those of run record
release-1.2 byte for byte. CI (``.ci/run``) passed 12 of 12 steps on a
fresh clone of ``830be8a`` with an empty HOME, in 26 minutes 29 seconds
while the release 1.2 sign-off ran beside it; alone, on a fresh clone of
``1157e87``, it had taken 13 minutes 45 seconds. The commits after
``830be8a`` change documents and run records only.

The layouts of both levels are byte for byte those of the earlier clean
build of commit ``7506892`` (section 1). Since that build, two things
changed. The top's timing views are written with the router's timer set as
the sign-off timer reads the arcs, which brought the SS view's largest
difference from flat timing from 5.81 ps, above the check's 5 ps bound, to
1.85 ps (design review, finding 50; Pitcairn-SSR Tools, section 6.5). And
the normalizer is proved equal to release 1.2 in three decided parts
(Pitcairn-SSR Specification, section 12.7; design review, finding 51). A
clean build of ``de7a700``, which also wrote the tile's views without the
term, laid the top out again from them; that top failed the record check
on four figures and was rejected (run record top-2.0, trial 8).

The commits after ``d6ed4a1`` change documents, run records, a comment of
the view hook script and the tools' notes. The comment changes the hook's
hash, so a build of a later commit writes the top's views again; they came
out byte for byte the same on the working build.

1 Build
=======

The routed DEFs and netlists of release 2.0 and the top's SS and FF views
are listed below by SHA-256. The clean build's layout files equal those of
the clean build of ``7506892`` and of the working build on which run
records tile-2.0, top-2.0, capture-sim (section 6) and fault-sample
(section 6) were made, and on which the record rows were written.

=============================  ================================================================
File                           SHA-256 (first 16 digits)
=============================  ================================================================
tile ``final.def``             ``d1e0527d21575244``
tile ``final.v``               ``45f613b969d5b56e``
top ``final.def``              ``0961940d4e500467``
top ``final.v``                ``ebebc5d5a5769f86``
top ``ssr_top.lib`` (SS)       ``41392d4588249537``
top ``ssr_top_ff.lib``         ``3f39898ea303e1ad``
=============================  ================================================================

2 Verdicts
==========

The verdict lines of the clean build's sign-off runs follow.

.. code-block:: text

   SIGNOFF PASS ssr_tile_gated: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssr_top_gated: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs (``--release``, out folders ``build/gated/rel_tile`` and
``build/gated/rel_top``) and ``make signoff-release-1.2`` on the same build
ended as follows.

.. code-block:: text

   SIGNOFF PASS ssr_tile_gated: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssr_top_gated: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssr_top_scan: 31 passed; not applicable: antenna, rebuilt, faults

The top's goals read ``power_mw`` 51.85 (at most 56.5), ``own_power_mw``
4.35 (at most 6.35), ``bench_throughput_pct`` 100 and ``die_area_um2``
46,289. The tile's goal reads ``power_mw`` 5.918 (at most 6.25) with its
die of 4,629.6 um2.

3 Power
=======

Power at the workload, in the sign-off's power check, is split by group
below with ``scripts/power_groups.py`` (run record power-baseline gives the
method). The split between register clock pins and register data is an
estimate.

=======================  ===========  ===========  ===========  ===========
Group (mW)               Tile 1.2     Tile 2.0     Top 1.2 own  Top 2.0 own
=======================  ===========  ===========  ===========  ===========
Clock tree and gates     1.381        1.413        3.870        1.351
Register clock pins      3.107        1.383        2.998        1.273
Register data            0.532        0.656        0.242        0.267
Combinational            2.764        2.430        1.339        1.370
Leakage                  0.031        0.035        0.024        0.090
Total                    7.815        5.918        8.473        4.352
=======================  ===========  ===========  ===========  ===========

The top with its eight tiles, each counted at the most active row's 5.937
mW (u_tile3, rows 5.913 to 5.937 mW by ``make power-rows``), takes 51.85 mW
against 71.07 mW. The normalizer falls from 3.505 to 0.088 mW, since its
clock stops through pass 2, which is the top's power window, and the
accumulators from 2.635 to 1.053 mW. The top's leakage rose with its SLVT
share (20.7% against 4.4%), which the layout's repair chose.

4 Figures
=========

The main figures of release 2.0 are listed below against release 1.2.

==================================  ========================  ========================  ========================
Figure                              Target                    Release 1.2               Release 2.0
==================================  ========================  ========================  ========================
Setup slack, SS, every mode         >= 0                      tile +27.7, top +40.8 ps  tile +31.4, top +39.6 ps
Hold slack, every mode and corner   >= 0                      tile +10.1, top +9.8 ps   tile +9.6, top +10.8 ps
Static IR drop, tile (VSS)          <= 0.4%                   0.352%                    0.266%
Static IR drop, top                 <= 2.0%                   VDD 1.61%, VDD_SPLAT      VDD 1.06%, VDD_SPLAT
                                                              1.15%, VSS 1.74%          0.88%, VSS 1.35%
Combined IR, 1.25 x workload        <= 3%                     VSS 2.62%                 VSS 2.02%
Clock slew at TT                    <= 60 ps                  tile 25.1, top 32.4 ps    tile 48.2, top 31.6 ps
Synthesized cells                   46,000 and 30,000         17,740 and 13,484         17,806 and 13,751
Placed cells                        n/a                       19,278 and 21,155         19,566 and 21,931
Cell area, top own                  n/a                       2,805.7 um2               2,954.2 um2
Die area                            4,630 and 46,300 um2      4,629.6 and 46,289 um2    4,629.6 and 46,289 um2
SLVT share                          <= 32%                    15.3% and 4.4%            17.3% and 20.7%
Coverage, lines and branches, top   >= 90%                    99.0% and 98.3%           98.98% and 97.84%
Mutants, all and control, top       >= 85% and 70%            96.7% and 90%             100% and 90%
Stuck-at sample, tile and top       none set                  82.6% and 83.9%           81.5% and 82.6%
==================================  ========================  ========================  ========================

The own checks on the clean build gave the figures below.

==================================  ========================================================
Check                               Release 2.0
==================================  ========================================================
Flat timing, 5 modes, SS and FF     setup +25.2 ps (func_on SS), hold +9.7 ps (FF)
Top views against flat timing       SS 1.85 ps, FF 0.81 ps (bound 5 ps)
Isolation                           5 runs pass, rail loss known by edge 13
X after reset                       454 cycles, 192 pixels, known
Shift                               36 chains, longest 821
Capture, tile, top and full         0 wrong, 0 unknown; 7 failing runs fail
Clock gates in the layout           pass at SS, TT and FF, largest distance 35.7 um
Gate mutants                        38 of 42 caught, survivors held open
Netlists against RTL                EQUIVALENT at both levels
RTL against release 1.2             diff and beat gate proved; normalizer proved in
                                    three parts, each failing on its bad copy; direct
                                    miter undecided (2 tasks)
Tile power rows                     5.913 to 5.937 mW, u_tile3 highest
==================================  ========================================================

5 Not Checked
=============

The normalizer's equality with release 1.2 joins three proved parts by the
argument of the specification, section 12.7, which no tool runs, and its
direct miter does not decide within its time-out. The tile's views keep
the router's joint-input term and are pessimistic at the level above by up
to 12.4 ps on its configuration inputs. The stuck-at figures are samples,
and the combined IR drop is the sum of two worst figures at different
places.
