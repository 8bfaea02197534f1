.. ============================================================================
.. release-2.1.rst    Release 2.1: spare cells and clock transition target
.. ============================================================================

=====================================
release-2.1: Release 2.1
=====================================

Release 2.1 is the release 2.0 RTL laid out again with spare cells in the
base layers of both levels and with an 80 ps clock transition target
(Pitcairn-SSR Specification, section 13; run records spares-2.1 and
top-2.1). It is the build of commit ``8098543``, recorded from a clean
checkout of its own below. Its routed DEFs and netlists equal those of the
clean build of ``a4bbfd4`` (run record release-2.2) and of the working
build byte for byte; commits between the two change only documents and
run records.

.. code-block:: text

   55f9745d9b39b46c  build/spares/ssr_tile/final.def
   88178f0bdf530c6b  build/spares/ssr_top/final.def
   717af86af2d5e2ad  build/spares/ssr_tile/final.v
   cc4a746f93c9dbba  build/spares/ssr_top/final.v

1 Build
=======

A fresh clone of ``8098543``, with ``build/`` linked to an empty folder,
ran ``make signoff-release-2.1``: it synthesized and laid out the 2.1 tile
and top in ``build/spares``, ran the sign-off command on the tile and then
the top, every own check of release 2.1 and the hand-off, and exited 0
after 116 minutes (beside runs on the clean build of release 2.2 and a
coverage trace). No
ECO was built in that folder. The verdicts are listed below.

.. code-block:: text

   SIGNOFF PASS ssr_tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssr_top_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its own checks passed: X after reset, isolation (boot, traffic and both
rail-loss runs), shift (tile 4 chains, longest 675; top 36 chains, longest
821), capture (tile, top and top with tiles, and the capture fault runs),
SLVT (17.3% and 20.1%), flat timing in five modes at SS and FF (func_on
setup +24.5 ps at SS, hold +9.4 ps at FF; every mode's hold at least
+7.9 ps), the views against flat timing (1.52 ps at SS, 0.63 ps at FF),
the placement and floorplan checks, the spare check and its three bad
inputs, power by row (u_tile3 highest, 5.918 mW), the proofs of the tile
and top netlists (EQUIVALENT), the gating proof against release 1.2, the
clock gates at SS, TT and FF (clock slew at SS 78.9 ps in the tile and
70.8 ps at the top, limit 80 ps) and the gate mutants (38 of 42 caught,
every survivor held open). The hand-off holds 42 files with the manifest,
naming both levels as release 2.1.

``signoff run --release`` was then run on the tile and on the top of that
build, each with its own ``--out``, and both gave SIGNOFF PASS with the
release bars (28 and 30 checks).

``make signoff-release-2.0`` then ran once on the same build. It rebuilt
release 2.0 in ``build/gated`` from the sources, gave SIGNOFF PASS on the
2.0 tile and top (28 and 30 checks), ran every own check of release 2.0 and
its hand-off (42 files, both levels named release 2.0) in 114 minutes, and
ended with no make error. Its exit status was not captured, since the
script that started it had been stopped (below); the log ends with the
hand-off. The 2.0 tile and top DEFs are those of run record release-2.0
byte for byte (``d1e0527d21575244`` and ``0961940d4e500467``), and its
figures are that record's: flat timing +25.2 ps setup and +9.7 ps hold,
views 1.85 and 0.81 ps, SLVT 17.3% and 20.7%, tile rows up to 5.937 mW,
gate mutants 38 of 42 with every survivor held open.

.. code-block:: text

   SIGNOFF PASS ssr_tile_gated: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssr_top_gated: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 was built on the same build as well. A fault of the script
that ran the steps in sequence started ``make signoff-release-1.2`` at
20:49 beside a second make of its layout targets, so that both makes built
the release 1.0 tile and top and the two ECOs in ``build/`` at the same
time, and its sign-offs then ran beside those of release 2.0. That run was
stopped. The layouts it left are those of run record release-1.2 byte for
byte (tile ``1753c2c7e61785bf``, 1.0 top ``cd3459fe669d8fb0``, 1.1 top
``891d7a8a65bc112e``, 1.2 top ``a30a21f742e8fa19``). A second ``make
signoff-release-1.2``, started once the 2.0 top's sign-off had ended, gave
SIGNOFF PASS on both levels, but its own checks were still running when
that session had to end and were stopped at 23:04. Stopping the first
sequencing script left the release 2.0 make above running on its own.

In the next session the same clone was brought to commit ``4bae548``
(documents, run records, the views check's mode file and the fault trace
scripts; no input of a layout stage changed) and ``make
signoff-release-1.2`` ran whole on the same build. It found every stage's
inputs unchanged (no stamp changed, the four DEFs above again), gave
SIGNOFF PASS on the release 1.0 tile (28 checks) and the release 1.2 top
(31 checks, frozen, goals and record included), ran every own check of
release 1.2 and its hand-off (42 files, the top named release 1.2), and
exited 0 after 116 minutes. Its checks' figures are those of run record
release-1.2: flat timing of the 1.2 top +23.3 ps setup (func_on, SS) and
+7.3 ps hold (shift and capture, FF), views against flat timing 1.38 and
0.74 ps, ECO mutants 10 of 10 caught, capture of
the tile, the top and the top with tiles with 0 wrong and 0 unknown bits,
tile rows up to 7.825 mW (u_tile3). Its simulations and flat timing ran
again; the proofs of the ECO netlists did not, since their inputs were
those of the stopped run on the same build, where they were EQUIVALENT, and
make redoes a step only when its inputs' content changes. Its two
sign-offs ran alone; the release 2.1 target on the clean build of release
2.2 (run record release-2.2) started after them, beside this target's own
checks.

.. code-block:: text

   SIGNOFF PASS ssr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssr_top_scan: 31 passed; not applicable: antenna, rebuilt, faults

The release 2.1 tile and top were built and signed off earlier in the
clean build of release 2.2 as well, where release 2.2's ``make signoff``
gave SIGNOFF PASS on the 2.1 tile and, after it, ``make
signoff-release-2.1`` ran once on the same build (run record release-2.2,
section 1).

2 Before and After
==================

The table below lists the figures of release 2.0 (run record release-2.0)
and release 2.1 (sign-off reports of the working build).

==============================  ==================  ==================
Figure                          Release 2.0         Release 2.1
==============================  ==================  ==================
Tile power                      5.918 mW            5.899 mW
Top own power                   4.352 mW            4.038 mW
Top power with tiles            51.85 mW            51.38 mW
Tile setup / hold               +31.4 / +9.6 ps     +30.3 / +5.2 ps
Top setup / hold                +39.6 / +10.8 ps    +44.1 / +10.2 ps
Flat setup / hold               +25.2 / +9.7 ps     +24.5 / +7.9 ps
Top views against flat          1.85 / 0.81 ps      1.52 / 0.63 ps
Tile placed cells               19,566              19,731 (200 spares)
Top placed cells                21,931              22,272 (427 spares)
Tile cell area                  2,949.4 um2         2,975.0 um2
Top own cell area               2,954.2 um2         2,953.3 um2
Top hold buffers                1,446               1,828
SLVT share, tile and top        17.3% and 20.7%     17.3% and 20.1%
Clock slew, SS, tile and top    79.4 ps (limit      78.9 and 70.9 ps
                                320 ps)             (limit 80 ps)
IR, top VDD / VDD_SPLAT / VSS   1.06 / 0.88 /       1.07 / 0.87 /
                                1.35%               1.31%
Tile IR                         0.266%              0.235%
==============================  ==================  ==================

3 Not Checked
=============

Release 2.1 was recorded on its own after release 2.2 had been built, not
before. Releases 2.0 and 1.2 passed by their own targets on this build,
release 1.2 in a second session after its first whole run had been
stopped. The DRC deck ran on a sample of windows. The 2.1 tile's lower
stuck-at estimate is traced in run record fault-sample, section 8.
