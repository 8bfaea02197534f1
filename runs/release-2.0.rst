.. ============================================================================
.. release-2.0.rst    Release 2.0: clock gating of tile and top
.. ============================================================================

=====================================
release-2.0: Release 2.0
=====================================

Release 2.0 is the build of commit ``7506892``. It has the function of
release 1.2 and gates the clocks of the tile's enabled registers and of the
top's normalizer and beat register (Pitcairn-SSR Specification, section 12;
run records tile-2.0 and top-2.0). A fresh clone of commit ``d062ce3``, with
``build/`` linked to an empty folder, ran ``make signoff``: it synthesized
and laid out both levels in ``build/gated`` and ran the sign-off command on
the tile and then the top. While the top's sign-off ran, the clone was moved
to ``7506892``, whose commits after ``d062ce3`` change only the record rows
of the top, two own check scripts (the gate check's enable rule and the
mutant runs' cell paths), the gate pulse check and documents, so no layout
or sign-off input of the build changed before it was read. The top's record
check read the rows of ``7506892``. Both configurations gave SIGNOFF PASS,
goals and record included, and the own checks and the hand-off then ran on
``7506892``.

``make signoff`` then stopped in its first group of own checks, at the
top's timing view at SS against flat timing, in 62 minutes.

.. code-block:: text

   liberty 1848 arcs compared from 1848 flat paths, bound 5.0 ps
   setup    508     +5.81    -0.04  s_axis_surfel_tvalid rise (u_input.wait_count_q[3]$_SDFFE_PP0P_/D)
     setup: 1 arcs differ by more than 5.0 ps, worst +5.81 ps at s_axis_surfel_tvalid
   FAIL: abstract against flat timing, 1 faults, largest difference 5.81 ps

The view gives 28.13 ps for that arc and flat timing 22.32 ps. Every other
check of that group passed (X after reset, isolation with all five runs,
shift through 36 chains, SLVT, carries, the accumulator proof, flat timing
in five modes at SS and FF, the placed checks and the tile rows). The rest
of the recipe was then run on the same build with the same targets and
variables (``make BUILD=build/gated RELEASE=2.0 ...``): the FF view check
(largest difference 2.67 ps), the floorplan and placed checks, both netlist
proofs (EQUIVALENT), ``check-gating-proof`` (the unchanged modules and the
beat gate proved, both normalizer tasks undecided after their 300 s
time-outs, printed as open), ``check-gates``, ``check-gate-mutants`` (38 of
42 caught, the survivors held open), the capture simulation and its seven
failing runs, and ``make handoff`` (42 files). All passed but the open
proof. Release 2.0 is therefore signed off by the sign-off command at both
levels, and misses one own check, the SS view, by 0.81 ps.

On that build ``signoff run --release`` was then run on the tile and on the
top, each with its own ``--out``, one after the other. Both gave SIGNOFF
PASS with the release bars (tile 28 checks, top 30). ``signoff/pending`` and
``tb/pending`` do not exist in the project, so nothing is open at the
sign-off. ``make signoff-release-1.2`` ran once, on a fresh clone of commit
``e3965ad`` whose release 1.x inputs are those of ``7506892`` but for two
scripts that read the same files for release 1.x (the count check's
patched file and the proof script, restored to its release 1.2 text), and
gave SIGNOFF PASS on the release 1.0 tile (28 checks) and the release 1.2
top (31 checks), every own check of release 1.2 and its hand-off, in 125
minutes. Releases 1.0 and 1.1 rebuilt byte for byte there. CI
(``.ci/run``), which now checks release 2.0, passed 12 of 12 steps in 13
minutes 45 seconds on a fresh clone of ``1157e87`` with an empty HOME.

1 Build
=======

The routed DEFs and netlists of release 2.0 are listed below by SHA-256.
The clean build's files equal those of the working build on which run
records tile-2.0, top-2.0, capture-sim (section 6) and fault-sample
(section 6) were made, and on which the record rows were written.

=============================  ================================================================
File                           SHA-256 (first 16 digits)
=============================  ================================================================
tile ``final.def``             ``d1e0527d21575244``
tile ``final.v``               ``45f613b969d5b56e``
top ``final.def``              ``0961940d4e500467``
top ``final.v``                ``ebebc5d5a5769f86``
=============================  ================================================================

2 Verdicts
==========

The verdict lines of the clean build's sign-off runs follow.

.. code-block:: text

   SIGNOFF PASS ssr_tile_gated: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssr_top_gated: 30 passed; not applicable: frozen, antenna, rebuilt, faults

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
Top views against flat timing       SS 5.81 ps on one arc (bound 5 ps), FF 2.67 ps
Isolation                           5 runs pass, rail loss known by edge 13
X after reset                       454 cycles, 192 pixels, known
Shift                               36 chains, longest 821
Capture, tile, top and full         0 wrong, 0 unknown; 7 failing runs fail
Clock gates in the layout           pass at SS, TT and FF, largest distance 35.7 um
Gate mutants                        38 of 42 caught, survivors held open
Netlists against RTL                EQUIVALENT at both levels
RTL against release 1.2             diff and beat gate proved, normalizer open
Tile power rows                     5.913 to 5.937 mW, u_tile3 highest
==================================  ========================================================

5 Not Checked
=============

The top's SS timing view misses the view check's bound by 0.81 ps on one
arc, and its cause was not traced. The release 2.0 RTL is not proved equal
to release 1.2 as a whole: the normalizer's proof in ``make
check-gating-proof`` is undecided (README, Open). The stuck-at figures are samples, and the combined IR drop is the
sum of two worst figures at different places.
