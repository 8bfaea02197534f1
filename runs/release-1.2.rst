.. ============================================================================
.. release-1.2.rst    Release 1.2: releases 1.0 and 1.1 rebuilt, the test mode ECO
.. ============================================================================

=====================================
release-1.2: Release 1.2
=====================================

Release 1.2 is the build of commit ``1e3e257``. It is release 1.1 with the
test mode ECO on the routed top (run records scan-enable-timing and
eco-scan). A fresh clone of that commit, with ``build/`` linked to an empty
folder, was built with ``make signoff`` without ``--record``: it synthesized
and laid out both levels of release 1.0, applied the STATUS.IDLE patches and
ECO of release 1.1, ran the test mode ECO on the routed release 1.1 top, ran
the sign-off command on the tile and on the release 1.2 top, and ran every
own check, the proofs of both ECOs, the checks on the release 1.2 netlist,
the IDLE mutants, the capture simulation with its failing runs and the
hand-off. It took 80 minutes and ended with exit status 0. Both
configurations gave SIGNOFF PASS, goals and record included.

On that build, ``signoff run --release`` was then run on the tile and on the
release 1.2 top, one at a time, each with its own ``--out``. Both gave
SIGNOFF PASS with the release bars, and ``signoff/pending`` does not exist,
so nothing is open. CI (``.ci/run``) passed 13 of 13 steps on a fresh clone
of the same commit with an empty HOME, beside the clean build.

1 Build
=======

The routed DEFs and netlists are listed below by SHA-256. Those of releases
1.0 and 1.1 are the sums of run record release-1.1, so both releases were
rebuilt byte for byte, and those of release 1.2 equal the ones of the
working build on which run records eco-scan and scan-enable-timing were
made.

=============================  ================================================================
File                           SHA-256
=============================  ================================================================
tile ``final.def``             ``1753c2c7e61785bf424511a9efe4e99e0b7fac99077abe7cd6e1be0ba0d0e54d``
tile ``final.v``               ``59630fc3dc27d9151a761b7a5fb8eb780ab0a00c3d8b69dc483eb0ba3ffb96f3``
top 1.0 ``final.def``          ``cd3459fe669d8fb0b506611032276cef30946e872807d3e75ca83468b99b6b0e``
top 1.0 ``final.v``            ``ca6288fd35b1147eaf46493f5fbb37e11ca6ba975ea1515dd1b35391b87a374c``
top 1.1 ``final.def``          ``891d7a8a65bc112e13c6ba03fa06017abd977817bd8d252eeabcddb007828c11``
top 1.1 ``final.v``            ``dc1b51df84cfb6d3c78d626699c4db5961142291aad4e1abac2137f4c45a8cac``
top 1.2 ``final.def``          ``a30a21f742e8fa19d8490a4050b83515ced33a6fd1451646502165c4f82edfb3``
top 1.2 ``final.v``            ``10d05813e9b8004192bfa575537cd08fad004671f70ce44554957b834ad3bf4b``
=============================  ================================================================

The picture in the README is drawn by ``make readme-picture`` from this
build's final pictures of the release 1.2 top and the tile.

2 Verdicts
==========

The verdict lines of the release 1.2 top's release run follow.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  frozen       7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  grid         9 of 9 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    13 of 13 items passed, 139 s
   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   31 of 31 items passed, 140 s
   PASS  slack        102 of 102 items passed, 142 s
   PASS  corners      20 of 20 items passed, 142 s
   PASS  macros       7 of 7 items passed, 233 s
   PASS  routing      6 of 6 items passed, 279 s
   PASS  lvs          7 of 7 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  bench        16 of 16 items passed, 425 s
   PASS  clocks       31 of 31 items passed, 474 s
   PASS  exceptions   3 of 3 items passed, 474 s
   PASS  constrained  40 of 40 items passed, 475 s
   PASS  sdc          49 of 49 items passed, 477 s
   PASS  gatesim      22 of 22 items passed, 483 s
   PASS  rtl          7 of 7 items passed, 488 s
   PASS  power        4 of 4 items passed, 596 s
   PASS  ir           3 of 3 items passed, 752 s
   PASS  drc          3 of 3 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 887 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ssr_top_scan: 31 passed; not applicable: antenna, rebuilt, faults

The frozen items read 0 changes each (ports, pins, pin_order, outline,
placement, clock_tree) and no except name matches nothing. The goals read
``bench_throughput_pct`` 100 (at least 100), ``die_area_um2`` 46289 (at most
46300), ``cells_added`` 7 (at most 21), ``cells_removed`` 2 (at most 2),
``cells_moved`` 0 (at most 0) and ``nets_rerouted`` 17 with no bound.

The tile's release run gave the line below, with every check of run record
release-1.1 and the scan_enable mode in its slack, electrical, clocks,
constrained and sdc items.

.. code-block:: text

   SIGNOFF PASS ssr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

3 Figures
=========

The main figures of the release runs are listed below against their
targets, with those of release 1.1 from its run record.

==================================  ========================  ========================  ========================
Figure                              Target                    Release 1.1 top           Release 1.2 top
==================================  ========================  ========================  ========================
Setup slack, SS, every mode         >= 0                      +40.9 ps                  +40.8 ps
Hold slack, every mode and corner   >= 0                      +9.8 ps (FF)              +9.8 ps (FF)
scan_en hold, SS and FF             >= 0                      not timed                 +79.4 ps and +24.3 ps
Static IR drop, VSS                 <= 2.0%                   1.740%                    1.740%
Clock slew at TT                    <= 60 ps                  32.4 ps                   32.4 ps
Port register skew, SS              <= 50 ps                  17.9 ps                   17.9 ps
Throughput (goal)                   >= 100%                   100%                      100%
Die area (goal)                     <= 46,300 um2             46,289 um2                46,289 um2
Cells added, removed, moved (goal)  1.1: <= 24, 0, 0;         15, 0, 0                  7, 2, 0
                                    1.2: <= 21, 2, 0
Synthesized and placed cells        <= 30,000 synthesized     13,484 and 21,150         13,484 and 21,155
Power at the workload               n/a                       71.07 mW                  71.07 mW
Coverage, lines and branches        >= 90%                    99.0% and 98.3%           99.0% and 98.3%
Mutants, all and control            >= 85% and 70%            96.7% and 90%             96.7% and 90%
DRC markers, judged and stock       0 judged                  0 and 125,855             0 and 124,955
Timed endpoints                     n/a                       24,275                    33,221
==================================  ========================  ========================  ========================

The tile's figures are those of run record release-1.0 (setup +27.7 ps,
hold +10.1 ps, IR drop 0.352%, clock slew 25.1 ps, port register skew 3.6
ps, die 4,629.6 um2, 17,740 synthesized and 19,278 placed cells, 7.81 mW,
coverage 99.5% and 98.6%, mutants 100% and 95%, DRC 0 judged and 10,168
stock markers), with 19,359 timed endpoints in place of 11,108 because of
the new mode. Its ``scan_en`` hold alone is +39.5 ps at SS and +15.2 ps at
FF (run record scan-enable-timing). The stock DRC markers differ between the
release 1.1 and 1.2 tops because the deck runs on a sample of windows.

The worst setup and hold paths are those of run record release-1.1,
section 4, in every mode: the ECO's new paths have hundreds of ps of setup,
and its hold buffers gave every SE pin of the top at least +24.3 ps at FF.

4 Own Checks
============

The lines below are taken from the ``make signoff`` run.

.. code-block:: text

   release 1.0 and the tile
   CHECK PASS xprop: 454 cycles watched, 192 pixels, 3 screen tiles
   CHECK PASS iso boot / traffic / loss_late / loss_early (twice)
   CHECK PASS shift: 36 chains, longest 818, 64 bits each
   CHECK PASS shift: 4 chains, longest 675, 64 bits each
   CHECK PASS ssr_tile SLVT 15.3% of 17740 cells, limit 32%
   CHECK PASS count: carries of every bit, and the bit 21 mutant fails
   CHECK PASS accum: the clear priority mutant of csum[0][0] changes no output
   CHECK PASS test_mode_rule: the legal sequence passes, clock_high and reset_low fail
   tile rows: PASS, highest u_tile3 at 7.825 mW
   ECOs
   CHECK PASS eco-mutants: 10 of 10 mutants caught
   release 1.2 top
   CHECK PASS xprop: 454 cycles watched, 192 pixels, 3 screen tiles
   CHECK PASS iso boot / traffic / loss_late / loss_early (twice)
   CHECK PASS shift: 36 chains, longest 819, 64 bits each
   CHECK PASS ssr_top SLVT 4.4% of 21155 cells, limit 32%
   PASS: abstract against flat timing, largest difference 1.38 ps
   PASS: abstract against flat timing, largest difference 0.74 ps
   CHECK PASS capture: 34 patterns through 4 chains, 91698 chain bits and 6552 output bits
   CHECK PASS capture: 34 patterns through 4 chains, 86360 chain bits and 57666 output bits
   CHECK PASS capture: 34 patterns through 36 chains, 819944 chain bits and 7266 output bits
   CHECK PASS capture fault tile_stuck / tile_order / tile_no_capture / top_stuck: the bench fails as it must
   CHECK PASS capture fault mux_select: the evaluator refuses the lost edge
   hand-off
   CHECK PASS upf ssr_tile.upf: every object found in ssr_tile.v (module 1, instances 0, signals 0, cells 0)
   CHECK PASS upf ssr_top.upf: every object found in ssr_top.v (module 1, instances 8, signals 1, cells 1)
   manifest: 42 files at 1e3e25737b1b (clean) in build/handoff/MANIFEST.tsv

The iso and capture fault lines are joined here; each run printed its own
line. The three proofs of the ECOs (the patched synthesis, the release 1.1
netlist and the release 1.2 netlist against the patched RTL, the last with
its two scan flip-flops under their synthesized names) each passed. Flat timing of the release 1.2 top with the eight tiles gave the
figures below (ps), against release 1.1.

===========  ======  ======================  ======================
Mode         Corner  Release 1.1 setup/hold  Release 1.2 setup/hold
===========  ======  ======================  ======================
func_on      SS      +23.3 / +26.1           +23.3 / +26.1
func_on      FF      +284.8 / +10.3          +284.8 / +10.3
func_off     SS      +38.0 / +31.2           +38.0 / +31.2
func_off     FF      +284.5 / +10.5          +284.5 / +10.5
shift        SS      +5222.4 / +26.1         +5222.2 / +26.1
shift        FF      +5613.8 / +7.3          +5613.7 / +7.3
capture      SS      +5222.4 / +26.1         +5222.2 / +26.1
capture      FF      +5613.8 / +7.3          +5613.7 / +7.3
scan_enable  SS      n/a                     +3809.4 / +26.1
scan_enable  FF      n/a                     +4872.4 / +7.3
===========  ======  ======================  ======================

No endpoint fails in any mode, and no register is unclocked. The hand-off
holds 42 files, two more than release 1.1: the scan_enable SDC of each
level. The manifest names the tile's build as release 1.0 and the top's as
release 1.2, test mode ECO on release 1.1.

5 Not Checked
=============

* ``make fault-sample`` is outside ``make signoff``. It ran on the working
  build, whose netlists are those above (run record fault-sample).
* The release 1.0 top configuration was not run on this build. It is kept
  runnable by ``make signoff-release-1.0``. ``make signoff-release-1.1`` ran
  on this build after the release runs and gave ``SIGNOFF PASS ssr_top_eco:
  31 passed``, with the figures of run record release-1.1.
* The DEFs of release 1.0 were not compared with the build of run record
  signoff-clean, whose machine is gone. They equal those of release 1.1.
