.. ============================================================================
.. release-2.1.rst    Release 2.1: spare cells and clock transition target
.. ============================================================================

=====================================
release-2.1: Release 2.1
=====================================

Release 2.1 is the release 2.0 RTL laid out again with spare cells in the
base layers of both levels and with an 80 ps clock transition target
(Pitcairn-SSR Specification, section 13; run records spares-2.1 and
top-2.1). Its layouts are those of the clean build of commit ``a4bbfd4``
below, whose routed DEFs and netlists equal those of the working build
byte for byte.

.. code-block:: text

   55f9745d9b39b46c  build/spares/ssr_tile/final.def
   88178f0bdf530c6b  build/spares/ssr_top/final.def

1 Build
=======

Release 2.1 was recorded on the clean build of release 2.2 (run record
release-2.2), not on a clean build of its own. A fresh clone of
``a4bbfd4``, with ``build/`` linked to an empty folder, ran ``make
signoff``, which synthesized and laid out the 2.1 tile and top and gave
SIGNOFF PASS on the tile (28 checks) before it went on to the ECO. After
the release runs of that build, the 2.1 top's configuration gave SIGNOFF
PASS on the same build, and ``signoff run --release`` on it gave SIGNOFF PASS as well (30 checks).

.. code-block:: text

   SIGNOFF PASS ssr_tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssr_top_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release 2.1 checks that release 2.2 does not repeat ran on the working
build, whose layouts are the same: flat timing of the 2.1 top in five modes
at SS and FF (setup +24.5 ps, hold +7.9 ps), its views against flat timing
(1.52 ps at SS, 0.63 ps at FF), the isolation runs, the proof of the top's
synthesized netlist (EQUIVALENT), the gating proof against release 1.2 and
the gate mutants (38 of 42 caught, every survivor held open). The release
2.1 tile's rows (5.894 to 5.918 mW) are those that both tops count.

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

Release 2.1 has no clean ``make signoff`` of its own, and
``make signoff-release-2.1`` did not run whole. ``make
signoff-release-2.0`` did not run whole: the release 2.0 layouts were
rebuilt after every flow change of release 2.1 and came out equal to those
of run record release-2.0 byte for byte, and the 2.0 tile's and top's
configurations gave SIGNOFF PASS on them again (28 and 30 checks), but the
own checks and hand-off of release 2.0 did not run again. The 2.1 tile's sampled stuck-at estimate fell from 81.5% to 76.1%,
and the cause was not traced (run record fault-sample). The DRC deck ran on
a sample of windows.
