.. ============================================================================
.. tile-signoff.rst    Whole sign-off of the tile
.. ============================================================================

===========================
tile-signoff: Tile Sign-off
===========================

The routed tile of commit ``304b70d`` was signed off with
``signoff run signoff/ssr_tile.toml --record``. The run gave SIGNOFF PASS.
The layout is the one of run record ``tile-route-first``. Only the
testbench changed since that run's first sign-off, in which gatesim had
failed from the all-ones start because the bench judged BVALID before
cfg_rst_n had acted.

The verdict lines of the report follow.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  crossings    2 of 2 items passed, 59 s
   PASS  parasitics   3 of 3 items passed, 83 s
   PASS  electrical   13 of 13 items passed, 85 s
   PASS  slack        30 of 30 items passed, 86 s
   PASS  corners      11 of 11 items passed, 90 s
   PASS  routing      6 of 6 items passed, 99 s
   PASS  lvs          7 of 7 items passed, 103 s
   PASS  bench        12 of 12 items passed, 143 s
   PASS  equiv        5 of 5 items passed, 170 s
   PASS  constrained  19 of 19 items passed, 179 s
   PASS  exceptions   3 of 3 items passed, 179 s
   PASS  clocks       10 of 10 items passed, 179 s
   PASS  sdc          20 of 20 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  drc          3 of 3 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 278 s
   PASS  gatesim      18 of 18 items passed, 316 s
   PASS  rtl          6 of 6 items passed, 353 s
   PASS  power        3 of 3 items passed, 409 s
   PASS  ir           2 of 2 items passed, 432 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ssr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The main figures are listed below.

======================  ==========================================
Figure                  Value
======================  ==========================================
Setup slack             +27.7 ps (func, SS)
Hold slack              +10.1 ps (FF), +26.5 ps (SS)
Static IR drop          0.352% (limit 0.4%)
Power at workload       7.81 mW
Cells                   17,740 synthesized, 19,278 placed
Coverage                99.5% lines, 98.6% branches
Mutants                 100% of 30, 95% of 20 in control logic
======================  ==========================================

The rtl check rests 592 of its 8,247 compare points on 20,000 random cycles
rather than a proof, and compares only with scan_en at 0. DRC ran on 36 of
the die's 60 windows. The surviving mutant (the reset and clear condition of
one color sum) is discussed in the Pitcairn-SSR Verification Plan, section 4.
