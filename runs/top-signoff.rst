.. ============================================================================
.. top-signoff.rst    Whole sign-off of the top, RTL freeze
.. ============================================================================

=========================
top-signoff: Top Sign-off
=========================

The routed top of commit ``7ab892c`` was signed off with
``signoff run signoff/ssr_top.toml --record``, after the tile had been
signed off again on the same RTL (run record tile-signoff), so that the
levels check found the tile's own run on this GDS and this RTL. The run gave
SIGNOFF PASS. The layout is the one of run record top-route-first. The RTL
of commit ``7c88e85`` is frozen from this run on.

The verdict lines of the report follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  grid         9 of 9 items passed, 29 s
   PASS  crossings    8 of 8 items passed, 50 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  parasitics   3 of 3 items passed, 63 s
   PASS  electrical   19 of 19 items passed, 63 s
   PASS  slack        60 of 60 items passed, 64 s
   PASS  corners      14 of 14 items passed, 64 s
   PASS  macros       7 of 7 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  bench        14 of 14 items passed, 129 s
   PASS  gatesim      18 of 18 items passed, 140 s
   PASS  routing      6 of 6 items passed, 145 s
   PASS  exceptions   3 of 3 items passed, 172 s
   PASS  clocks       21 of 21 items passed, 172 s
   PASS  constrained  26 of 26 items passed, 172 s
   PASS  sdc          31 of 31 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 177 s
   PASS  power        4 of 4 items passed, 235 s
   PASS  rtl          7 of 7 items passed, 276 s
   PASS  ir           3 of 3 items passed, 310 s
   PASS  drc          3 of 3 items passed, 495 s
   PASS  mutants      2 of 2 items passed, 500 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are listed below.

==========================  ==================================================
Figure                      Value
==========================  ==================================================
Setup slack                 +41.0 ps (func_on and func_off at SS)
Hold slack                  +9.8 ps (FF), +30.5 ps (SS), every mode
Static IR drop, top share   VDD 1.61%, VDD_SPLAT 1.15%, VSS 1.74% (limit 2.0%)
Clocks                      latency 406 ps, skew 33.9 ps, port skew 17.9 ps,
                            slew 32.4 ps at TT
Power at workload           70.9 mW, 62.5 mW of it in the tiles
Die                         405.3 x 114.2 um (46,289 um2), core 45,726 um2
Cells                       13,505 synthesized, 21,135 placed at the top,
                            155,378 synthesized over all levels
==========================  ==================================================

Each tile counts in the power and the drop at 7.81 mW, its own run's figure,
injected at its supply pins, so the VDD_SPLAT and VSS figures are estimates
at the tile's own activity. With the tile's own 0.35% added, the worst rail
reaches 2.09% against the 2.4% that the 3% target at 1.25 times the workload
power allows. The rtl check rests 307 of 8,980 compare points on random
cycles. DRC ran on a sample of windows.
