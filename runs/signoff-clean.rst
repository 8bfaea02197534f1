.. ============================================================================
.. signoff-clean.rst    Sign-off from a clean checkout
.. ============================================================================

======================================
signoff-clean: Clean-Checkout Sign-off
======================================

``make signoff`` was run on a fresh clone of commit ``82c7f8d`` with
``build/`` linked to an empty folder, without ``--record``, so that the
record check compared every main figure with ``runs/signoff.csv``. It
synthesized and laid out both levels, gathered the hand-off views, ran the
sign-off command on the tile and then on the top, and ran the project's own
checks at ``-j4``. It took 43 minutes and ended with exit status 0. Both
levels gave SIGNOFF PASS, goals and record included.

The routed DEFs, netlists, SPEF, LEF and Liberty of both levels are byte for
byte those of run records tile-signoff and top-signoff, so the layout
pictures of those records stand.

A first attempt, on commit ``a9a35e7``, stopped in the top's global route
with overflow. In one make call from an empty folder the top had been
synthesized before the tile's Liberty and LEF existed, because the Makefile
chose their flags at parse time, and the netlist differed (13,226 cells
against 13,505). Commit ``82c7f8d`` makes the tile's views prerequisites of
the top's synthesis and proof.

1 Verdicts
==========

The verdict lines of the tile follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 11 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  crossings    2 of 2 items passed, 73 s
   PASS  parasitics   3 of 3 items passed, 113 s
   PASS  electrical   13 of 13 items passed, 116 s
   PASS  slack        30 of 30 items passed, 116 s
   PASS  corners      11 of 11 items passed, 117 s
   PASS  lvs          7 of 7 items passed, 130 s
   PASS  equiv        5 of 5 items passed, 153 s
   PASS  routing      6 of 6 items passed, 166 s
   PASS  exceptions   3 of 3 items passed, 257 s
   PASS  clocks       10 of 10 items passed, 257 s
   PASS  constrained  19 of 19 items passed, 257 s
   PASS  sdc          20 of 20 items passed, 258 s
   PASS  bench        12 of 12 items passed, 285 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  drc          3 of 3 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 363 s
   PASS  rtl          6 of 6 items passed, 368 s
   PASS  gatesim      18 of 18 items passed, 450 s
   PASS  power        3 of 3 items passed, 574 s
   PASS  ir           2 of 2 items passed, 597 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ssr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The verdict lines of the top follow.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  grid         9 of 9 items passed, 35 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  parasitics   3 of 3 items passed, 76 s
   PASS  electrical   25 of 25 items passed, 76 s
   PASS  slack        81 of 81 items passed, 77 s
   PASS  corners      17 of 17 items passed, 77 s
   PASS  macros       7 of 7 items passed, 93 s
   PASS  crossings    10 of 10 items passed, 97 s
   PASS  routing      6 of 6 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 234 s
   PASS  clocks       26 of 26 items passed, 265 s
   PASS  exceptions   3 of 3 items passed, 265 s
   PASS  constrained  33 of 33 items passed, 265 s
   PASS  sdc          40 of 40 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  bench        14 of 14 items passed, 290 s
   PASS  gatesim      18 of 18 items passed, 306 s
   PASS  power        4 of 4 items passed, 335 s
   PASS  rtl          7 of 7 items passed, 457 s
   PASS  ir           3 of 3 items passed, 494 s
   PASS  drc          3 of 3 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 639 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ssr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Own Checks
============

The lines below are taken from the same run.

.. code-block:: text

   CHECK PASS xprop: 454 cycles watched, 192 pixels, 3 screen tiles
   CHECK PASS iso boot
   CHECK PASS iso traffic
   CHECK PASS shift: 36 chains, longest 818, 64 bits each
   CHECK PASS shift: 4 chains, longest 675, 64 bits each
   CHECK PASS ssr_tile SLVT 15.3% of 17740 cells, limit 32%
   CHECK PASS ssr_top SLVT 4.4% of 21135 cells, limit 32%
   CHECK PASS count: carries of every bit, and the bit 21 mutant fails
   CHECK PASS accum: the clear priority mutant of csum[0][0] changes no output
   ssr_tile: PASS (0 failed)
   ssr_top: PASS (0 failed)
   PASS: abstract against flat timing, largest difference 1.38 ps
   tile rows: PASS, highest u_tile3 at 7.825 mW
   manifest: 22 files at 82c7f8dc86c1 (clean) in build/handoff/MANIFEST.tsv

Flat timing of the top with the eight tiles gave the figures below (ps).

========  ======  ==========  ==========  ==============================
Mode      Corner  Setup WNS   Hold WNS    Endpoints failing
========  ======  ==========  ==========  ==============================
func_on   SS      +23.8       +26.1       0 of 48,468
func_on   FF      +285.0      +10.3       0 of 48,468
func_off  SS      +39.0       +31.2       0 of 49,592
func_off  FF      +284.3      +10.5       0 of 49,592
shift     SS      +5224.2     +26.1       0 of 48,469
shift     FF      +5614.6     +7.3        0 of 48,469
capture   SS      +5224.2     +26.1       0 of 48,469
capture   FF      +5614.6     +7.3        0 of 48,469
========  ======  ==========  ==========  ==============================

3 Figures Before and After
==========================

The figures of the last whole runs before this work (run records
tile-signoff and top-signoff, commit ``7ab892c``) and of this run are listed
below.

=============================  ================  ================
Figure                         Before            Clean run
=============================  ================  ================
tile setup, SS                 +27.7 ps          +27.7 ps
tile hold, FF                  +10.1 ps          +10.1 ps
tile IR drop                   0.352%            0.352%
tile checks passed             26                28 (goals, record)
top setup, SS                  +41.0 ps          +41.0 ps
top hold, FF                   +9.8 ps           +9.8 ps
top modes                      3                 4 (capture)
top timed endpoints            17,873            24,267
top exceptions                 9                 11
top power                      70.95 mW          71.07 mW
top IR, VDD_SPLAT              1.152%            1.154%
top IR, VSS                    1.737%            1.740%
top mutants, all and control   96.7% and 90%     100% and 95%
top checks passed              29                30 (record)
flat hold, shift FF            +8.2 ps           +7.3 ps (tiles now timed)
=============================  ================  ================

The top's power and drop rise with the tile power of the most active row
(run record ir-rows). The extra boundary bench raises the top's mutant
scores. The flat hold in shift fell because the tiles were left out of
shift and capture before (run record capture-timing).

4 Not Checked
=============

The run was made once, at 4 layout threads, so its repeatability at another
count was not tested. DRC ran on a sample of windows at both levels, and the
rtl check rests 307 of 8,980 top compare points on random cycles. The
VDD_SPLAT and VSS drops remain estimates with the tile power at its supply
pins. One top mutant (TILE_COUNT bit 21) survives the sign-off's own runs
and is killed only by check-count. No simulation runs capture.
