.. ============================================================================
.. release-1.1.rst    Release 1.1: release 1.0 rebuilt, the IDLE ECO, three configurations
.. ============================================================================

=====================================
release-1.1: Release 1.1
=====================================

Release 1.1 is the build of commit ``7a1111d``. It is release 1.0 with the
STATUS.IDLE ECO on the routed top (run record eco-idle). A fresh clone of
that commit, with ``build/`` linked to an empty folder on a newly installed
machine, was built with ``make signoff`` without ``--record``: it synthesized
and laid out both levels of release 1.0, applied the patches of ``eco/`` to a
copy of the sources, synthesized the patched RTL, ran the ECO stage on the
routed top, ran the sign-off command on the tile, the release 1.0 top and the
ECO top, and ran every own check, the ECO's proofs, its own checks, its
mutants and the hand-off. It took 82 minutes and ended with exit status 0.
All three configurations gave SIGNOFF PASS, goals and record included.

On that build, ``signoff run --release`` was then run on the tile, the ECO top
and the release 1.0 top, one at a time, each with its own ``--out``. All
three gave SIGNOFF PASS with the release bars, and ``signoff/pending`` does
not exist, so nothing is open.

A first clean attempt, on the commit before ``7a1111d``, failed in the ECO
configuration's sign-off run, which reads the patched sources and their
synthesis: no target of ``make signoff`` had made them before the sign-off
runs. Commit ``7a1111d`` makes them prerequisites. A second attempt on
``7a1111d`` was cut off when its machine was shut down, and the run recorded
here is the third.

1 Build
=======

The routed DEFs and netlists are listed below by SHA-256, so that a later
rebuild can be compared with this one. A second build of the same commit in
another folder of the same machine gave the same DEFs and netlists. The GDS
files differ between the two builds, since the stream holds the time of its
writing, and the release 1.0 DEFs were not compared with those of run record
signoff-clean, whose build is gone with its machine; every figure of
release 1.0 below is the same as in run record release-1.0.

=============================  ================================================================
File                           SHA-256
=============================  ================================================================
tile ``final.def``             ``1753c2c7e61785bf424511a9efe4e99e0b7fac99077abe7cd6e1be0ba0d0e54d``
tile ``final.v``               ``59630fc3dc27d9151a761b7a5fb8eb780ab0a00c3d8b69dc483eb0ba3ffb96f3``
top 1.0 ``final.def``          ``cd3459fe669d8fb0b506611032276cef30946e872807d3e75ca83468b99b6b0e``
top 1.0 ``final.v``            ``ca6288fd35b1147eaf46493f5fbb37e11ca6ba975ea1515dd1b35391b87a374c``
ECO top ``final.def``          ``891d7a8a65bc112e13c6ba03fa06017abd977817bd8d252eeabcddb007828c11``
ECO top ``final.v``            ``dc1b51df84cfb6d3c78d626699c4db5961142291aad4e1abac2137f4c45a8cac``
=============================  ================================================================

The picture in the README is drawn by ``make readme-picture`` from this
build's final pictures of the ECO top and the tile. It is byte for byte the
picture drawn from the second build.

2 Verdicts
==========

The verdict lines of the tile's release run follow.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  crossings    2 of 2 items passed, 82 s
   PASS  equiv        5 of 5 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 108 s
   PASS  electrical   13 of 13 items passed, 109 s
   PASS  slack        30 of 30 items passed, 111 s
   PASS  corners      11 of 11 items passed, 116 s
   PASS  lvs          7 of 7 items passed, 134 s
   PASS  routing      6 of 6 items passed, 232 s
   PASS  bench        12 of 12 items passed, 233 s
   PASS  exceptions   3 of 3 items passed, 296 s
   PASS  clocks       10 of 10 items passed, 296 s
   PASS  constrained  19 of 19 items passed, 296 s
   PASS  sdc          20 of 20 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  drc          3 of 3 items passed, 451 s
   PASS  mutants      2 of 2 items passed, 483 s
   PASS  rtl          6 of 6 items passed, 506 s
   PASS  gatesim      18 of 18 items passed, 534 s
   PASS  power        3 of 3 items passed, 679 s
   PASS  ir           2 of 2 items passed, 708 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ssr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The verdict lines of the ECO top's release run follow.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  grid         9 of 9 items passed, 73 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  frozen       5 of 5 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  macros       7 of 7 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 150 s
   PASS  electrical   25 of 25 items passed, 153 s
   PASS  slack        81 of 81 items passed, 156 s
   PASS  corners      17 of 17 items passed, 157 s
   PASS  crossings    10 of 10 items passed, 183 s
   PASS  exceptions   3 of 3 items passed, 359 s
   PASS  clocks       26 of 26 items passed, 359 s
   PASS  constrained  33 of 33 items passed, 360 s
   PASS  sdc          40 of 40 items passed, 363 s
   PASS  routing      6 of 6 items passed, 381 s
   PASS  lvs          7 of 7 items passed, 389 s
   PASS  bench        16 of 16 items passed, 530 s
   PASS  coverage     3 of 3 items passed, 643 s
   PASS  power        4 of 4 items passed, 827 s
   PASS  rtl          7 of 7 items passed, 828 s
   PASS  gatesim      22 of 22 items passed, 1016 s
   PASS  ir           3 of 3 items passed, 1021 s
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  mutants      2 of 2 items passed, 1177 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ssr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The release 1.0 top's release run is listed in section 2.1.

The ECO top's frozen items read 0 changes each (ports, pins, pin_order,
outline, placement). Its goals read ``bench_throughput_pct`` 100 (at least
100), ``die_area_um2`` 46289 (at most 46300), ``cells_added`` 15 (at most 24),
``cells_removed`` 0 and ``cells_moved`` 0 (at most 0 each), and
``nets_rerouted = 49, with no bound``.

2.1 Release 1.0 Top
-------------------

The verdict lines of the release 1.0 top's release run follow.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         9 of 9 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  electrical   25 of 25 items passed, 246 s
   PASS  slack        81 of 81 items passed, 249 s
   PASS  corners      17 of 17 items passed, 250 s
   PASS  crossings    10 of 10 items passed, 266 s
   PASS  macros       7 of 7 items passed, 308 s
   PASS  bench        14 of 14 items passed, 352 s
   PASS  routing      6 of 6 items passed, 367 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  power        4 of 4 items passed, 439 s
   PASS  exceptions   3 of 3 items passed, 523 s
   PASS  clocks       26 of 26 items passed, 524 s
   PASS  constrained  33 of 33 items passed, 524 s
   PASS  sdc          40 of 40 items passed, 527 s
   PASS  rtl          7 of 7 items passed, 545 s
   PASS  gatesim      18 of 18 items passed, 578 s
   PASS  ir           3 of 3 items passed, 626 s
   PASS  drc          3 of 3 items passed, 1052 s
   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ssr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are those of run record release-1.0: setup +41.0 ps at SS,
hold +9.8 ps at FF, VSS drop 1.740%, mutants 96.7% and 90% by the main
bench.

3 Figures
=========

The main figures of the release runs are listed below against their
targets. The release 1.0 top's column is its release run on the same build.

==================================  ========================  ========================  ========================
Figure                              Target                    Release 1.0 top           Release 1.1 (ECO top)
==================================  ========================  ========================  ========================
Setup slack, SS, every mode         >= 0                      +41.0 ps                  +40.9 ps
Hold slack, every mode and corner   >= 0                      +9.8 ps (FF)              +9.8 ps (FF)
Static IR drop, VSS                 <= 2.0%                   1.740%                    1.740%
Clock slew at TT                    <= 60 ps                  32.4 ps                   32.4 ps
Port register skew, clk_core SS     <= 50 ps                  17.9 ps                   17.9 ps
Throughput (goal)                   >= 100%                   100%                      100%
Die area (goal)                     <= 46,300 um2             46,289 um2                46,289 um2
Cells added, removed, moved (goal)  <= 24, 0, 0               n/a                       15, 0, 0
Synthesized and placed cells        <= 30,000 synthesized     13,505 and 21,135         13,484 and 21,150
Power at the workload               n/a                       71.07 mW                  71.07 mW
Coverage, lines and branches        >= 90%                    98.9% and 98.3%           99.0% and 98.3%
Mutants, all and control            >= 85% and 70%            96.7% and 90%             96.7% and 90%
DRC markers, judged and stock       0 judged                  0 and 124,946             0 and 125,855
==================================  ========================  ========================  ========================

The tile's figures are those of run record release-1.0: setup +27.7 ps,
hold +10.1 ps, IR drop 0.352%, clock slew 25.1 ps, port register skew 3.3
ps, die 4,629.6 um2, 17,740 synthesized and 19,278 placed cells, 7.81 mW,
coverage 99.5% and 98.6%, mutants 100% and 95%, DRC 0 judged and 10,168
stock markers.

A release counts the design's own bench alone, without the extra boundary
bench, so both tops read 96.7% and 90% of mutants: the two clamp mutants,
which the boundary bench kills in the whole runs (100% and 95%), and
TILE_COUNT bit 21, which check-count kills on the RTL. The ECO
configuration's synthesized count is that of the patched RTL's own
synthesis, 21 cells fewer than that of the released RTL. It is not the
count of the delivered netlist, which is the released netlist with 15 cells
added; the equiv check proves the two equal.

4 Worst Paths
=============

The ECO top's five worst setup paths at SS and three worst hold paths at FF,
from the endpoint tables of its release run, are the release 1.0 top's
(run record release-1.0, section 3), within 0.4 ps.

========================================  ======================================  =========  ==================  =====
Start                                     End                                     Check      Modes               Slack
========================================  ======================================  =========  ==================  =====
``s_axis_surfel_tuser[3]``                ``u_input.band_in_use[6]``              setup SS   func_on, func_off   +40.9
``s_axis_surfel_tuser[3]``                ``u_input.band_in_use[11]``             setup SS   func_on, func_off   +41.5
``s_axis_surfel_tuser[3]``                ``u_flush.launch_count_q[1]``           setup SS   func_on, func_off   +44.6
``s_axis_surfel_tuser[3]``                ``u_input.band_in_use[5]``              setup SS   func_on, func_off   +45.7
``s_axis_surfel_tuser[3]``                ``u_input.band_in_use[1]``              setup SS   func_on, func_off   +46.8
``u_input.beat_q[168]``                   ``u_input.beat_q[42]`` (SI)             hold FF    all four            +9.8
``u_input.trunk_data[53]``                ``u_input.trunk_data[6]`` (SI)          hold FF    all four            +9.9
``u_normalizer.field_delay[3][126]``      ``u_normalizer.u_recip.recip[1]`` (SI)  hold FF    all four            +9.9
========================================  ======================================  =========  ==================  =====

The causes and the next steps of run record release-1.0, section 3, stand:
the TUSER decode ahead of the input registers bounds setup, and the hold
repair's 10 ps margin bounds hold. The ECO's shared clear now drives one
more gate, which costs the worst path 0.17 ps.

The new registers and the STATUS read register are far from these: the ECO
script's own report gives them +587.3 ps of setup at SS and +42.9 ps of hold
at FF at the least (run record eco-idle, section 1).

5 Own Checks
============

The lines below are taken from the ``make signoff`` run. The checks of
release 1.0 ran on the release 1.0 netlists, and those of the ECO on the
ECO netlist (``make eco-checks``), with the patched copies of the benches.

.. code-block:: text

   release 1.0
   CHECK PASS xprop: 454 cycles watched, 192 pixels, 3 screen tiles
   CHECK PASS iso boot / traffic / loss_late / loss_early (twice)
   CHECK PASS shift: 36 chains, longest 818, 64 bits each
   CHECK PASS shift: 4 chains, longest 675, 64 bits each
   CHECK PASS ssr_tile SLVT 15.3% of 17740 cells, limit 32%
   CHECK PASS ssr_top SLVT 4.4% of 21135 cells, limit 32%
   CHECK PASS count: carries of every bit, and the bit 21 mutant fails
   CHECK PASS accum: the clear priority mutant of csum[0][0] changes no output
   ssr_tile: PASS (0 failed)
   ssr_top: PASS (0 failed)
   PASS: abstract against flat timing, largest difference 1.38 ps
   PASS: abstract against flat timing, largest difference 0.74 ps
   tile rows: PASS, highest u_tile3 at 7.825 mW
   ECO
   Verdict: EQUIVALENT (exit 0)   patched synthesis against the patched RTL
   Verdict: EQUIVALENT (exit 0)   ECO netlist against the patched RTL
   CHECK PASS xprop: 454 cycles watched, 192 pixels, 3 screen tiles
   note boot, rail off: 2548 top flops and every output known over 64 cycles
   CHECK PASS iso boot / traffic / loss_late / loss_early (twice)
   CHECK PASS shift: 36 chains, longest 818, 64 bits each
   CHECK PASS ssr_top SLVT 4.4% of 21150 cells, limit 32%
   PASS: abstract against flat timing, largest difference 0.74 ps
   PASS: abstract against flat timing, largest difference 1.38 ps
   CHECK PASS eco-mutants: 10 of 10 mutants caught
   hand-off
   CHECK PASS upf ssr_tile.upf: every object found in ssr_tile.v (module 1, instances 0, signals 0, cells 0)
   CHECK PASS upf ssr_top.upf: every object found in ssr_top.v (module 1, instances 8, signals 1, cells 1)
   manifest: 40 files at 7a1111d132b7 (clean) in build/handoff/MANIFEST.tsv

The iso lines are joined here; each run printed its own line. Flat timing
of the top with the eight tiles gave the figures below (ps).

========  ======  ======================  ======================
Mode      Corner  Release 1.0 setup/hold  ECO setup/hold
========  ======  ======================  ======================
func_on   SS      +23.8 / +26.1           +23.3 / +26.1
func_on   FF      +285.0 / +10.3          +284.8 / +10.3
func_off  SS      +39.0 / +31.2           +38.0 / +31.2
func_off  FF      +284.3 / +10.5          +284.5 / +10.5
shift     SS      +5224.2 / +26.1         +5222.4 / +26.1
shift     FF      +5614.6 / +7.3          +5613.8 / +7.3
capture   SS      +5224.2 / +26.1         +5222.4 / +26.1
capture   FF      +5614.6 / +7.3          +5613.8 / +7.3
========  ======  ======================  ======================

No endpoint fails in any mode (48,470 to 49,594 endpoints of the ECO top
with the tiles), and no register is unclocked.

6 Not Checked
=============

The release was built once at 4 layout threads; its repeatability at
another thread count was not tested, and the DEFs of this machine were not
compared with those of the machine of run record signoff-clean. DRC ran on
a sample of windows at both levels (the top's 99 of 492). The rtl check
rests 306 of 8,986 compare points of the ECO top on random cycles. The
VDD_SPLAT and VSS drops count each tile at the most active row's power at
its supply pins, so they are estimates. The two IDLE registers are not on a
scan chain. No simulation runs capture, and the transitions of ``scan_en``
and ``test_mode`` are not timed. The top is timed through the tile's Liberty
views at sign-off, and across the tiles only by the project's flat timing.
