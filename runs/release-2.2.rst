.. ============================================================================
.. release-2.2.rst    Release 2.2: STATUS.ABORTED as a metal-only ECO
.. ============================================================================

=====================================
release-2.2: Release 2.2
=====================================

Release 2.2 is release 2.1 with STATUS bit 5, ABORTED (Interface
Specification, section 7.2). Its RTL, model and bench changes are the patch
set in ``eco/aborted``, and its top is the metal-only ECO of
``flow/eco_aborted.tcl`` on the routed release 2.1 top (Pitcairn-SSR
Specification, section 14; run record eco-aborted). The tile is that of
release 2.1. The ECO of the clean build of commit ``a4bbfd4`` below equals
that of the working build byte for byte.

.. code-block:: text

   11fd92e961ddedd5  build/spares/aborted/ssr_top/final.def

1 Build
=======

A fresh clone of ``a4bbfd4``, with ``build/`` linked to an empty folder,
ran ``make signoff``. It synthesized and laid out the 2.1 tile and top in
``build/spares``, patched the sources, synthesized the patched top and ran
the ECO, ran the sign-off command on the 2.1 tile and then the 2.2 top, ran
every own check of release 2.2 and made the hand-off, and exited 0 after
92 minutes, beside CI and the runs below. The verdicts are listed below.

.. code-block:: text

   SIGNOFF PASS ssr_tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssr_top_aborted: 31 passed; not applicable: antenna, rebuilt, faults

While its own checks ran, ``signoff run --release`` was run on the tile and
then on the 2.2 top of that build, each with its own ``--out``, and both
gave SIGNOFF PASS with the release bars (28 and 31 checks). The 2.2 top's
frozen check found no change to ports, pins, pin order, outline,
placement, base layers or the kept layers, and its goals read 0 cells
added, removed and moved and 33 nets rerouted (at most 36). Its own checks
passed on the ECO netlist: X after reset, isolation (five runs), shift (36
chains, longest 821), capture (tile, top and top with tiles, and the
capture fault runs), SLVT (17.3% and 20.1%), flat timing in five modes at
SS and FF, the views against flat timing, the spare check and its bad
inputs, the ABORTED bench (12 of 12 runs) and mutants (19 of 19), the
equivalence of the tile, of the ECO netlist and of the patched synthesis,
the clock gates and power by row (u_tile3 at 5.918 mW). The hand-off holds
42 files with the manifest, naming the tile as release 2.1 and the top as
release 2.2.

CI (``.ci/run``) passed 13 of 13 steps on a fresh clone of ``a4bbfd4``
with an empty HOME, in 24 minutes 38 seconds beside the sign-off of the
clean build.

``make signoff-release-2.1`` then ran once on the same build, after the
release runs above. It gave SIGNOFF PASS on the 2.1 tile and the 2.1 top
(28 and 30 checks), and every own check of release 2.1 passed, among them
flat timing of the 2.1 top in five modes, its views (1.52 and 0.63 ps), the
gating proof and the gate mutants (38 of 42, every survivor held open). Its
hand-off stopped, and the make exited 2 after 111 minutes:

.. code-block:: text

   FAIL ir_handoff: the sign-off run in build/spares/so_top did not read build/spares/handoff/ssr_top/ssr_top.gds

Releases 2.1 and 2.2 share the build folder and its hand-off folder. The
hand-off copies are made by date, and the 2.2 top's GDS copy, made by the
release 2.2 hand-off, was newer than the 2.1 top's routed GDS, so the copy
was kept, and the IR map step found that the 2.1 top's sign-off had not
read it. ``make handoff`` now empties the hand-off folder before it starts
(commit ``4ddad7f``). With that commit checked out in the same clone, the
2.1 hand-off (``make BUILD=build/spares RELEASE=2.1 handoff`` with the
release's variables) and then the 2.2 hand-off (``make handoff``) were made
again on the same build, and both passed: 42 files each, the 2.1 manifest
naming both levels release 2.1, the 2.2 manifest naming the top's GDS and
netlist of ``build/spares/aborted/ssr_top``.

In the next session the same clone was brought to commit ``4bae548``
(documents, run records, the views check's mode file and the fault trace
scripts; no input of a layout stage changed), and ``make
signoff-release-2.1`` ran whole again on the same build, with the fix. It
exited 0 after 108 minutes: SIGNOFF PASS on the 2.1 tile and top (28 and
30 checks), every own check of release 2.1 (flat timing of the 2.1 top in
five modes, +24.5 ps setup at SS and +7.9 ps hold at FF; views 1.52 and
0.63 ps; SLVT 17.3% and 20.1%; spare check and its bad inputs; gating
proof; gate mutants 38 of 42 with every survivor held open; clock gates at
SS, TT and FF; tile rows up to 5.918 mW; shift, capture, X after reset and
isolation) and the hand-off, 42 files, all named release 2.1. The
equivalence proofs of the 2.1 tile and top netlists did not run again:
their inputs were those of the earlier run on this build, where they were
EQUIVALENT. The DEFs were those above (tile ``55f9745d9b39b46c``, 2.1 top
``88178f0bdf530c6b``, 2.2 top ``11fd92e961ddedd5``). Its two sign-offs ran
after those of the release 1.2 target on the clean build of release 2.1
(run record release-2.1), beside that target's own checks and a fault
trace (run record fault-sample, section 8). ``make handoff`` then made the
release 2.2 hand-off again on that build (42 files, exit 0), so that the
build's hand-off folder is release 2.2's. CI (``.ci/run``, 14 steps with
``check-fault-common``) then passed 14 of 14 on a fresh clone of
``8565502`` with an empty HOME, in 23 minutes 20 seconds.

.. code-block:: text

   SIGNOFF PASS ssr_tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssr_top_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Before and After
==================

The table below lists the top's figures before the ECO (release 2.1) and
after it (release 2.2), from the sign-off reports of the working build.

==============================  ==================  ==================
Figure                          Release 2.1 top     Release 2.2 top
==============================  ==================  ==================
Cells placed                    22,272              22,272
Spare cells used                0                   13
Nets rerouted                   n/a                 33 (goal 36)
Power with tiles                51.382 mW           51.384 mW
Own power                       4.038 mW            4.040 mW
Setup at SS                     +44.1 ps            +44.3 ps
Hold at FF                      +10.2 ps            +10.2 ps
Flat setup / hold               +24.5 / +7.9 ps     +24.6 / +7.9 ps
Longest chain                   821                 821
Chains 32 and 35                820 and 85          821 and 86
IR, VDD / VDD_SPLAT / VSS       1.07 / 0.87 /       1.07 / 0.87 /
                                1.31%               1.31%
DRC markers judged / stock      0 / 124,269         0 / 124,278
STATUS bit 5                    reads 0             ABORTED
==============================  ==================  ==================

3 Not Checked
=============

``make signoff-release-2.1`` on this build passed whole in a second
session, after the hand-off fix; its first run had stopped at the hand-off.
``make signoff-release-2.0`` and ``make signoff-release-1.2`` ran on the
clean build of release 2.1 (run record release-2.1), not on this one. The ECO's masks M2 to M7 were not held by
splicing. The DRC deck ran on a sample of windows, and the stuck-at
figures are sampled estimates (run record fault-sample).
