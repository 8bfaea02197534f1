.. ============================================================================
.. fault-sample.rst    Sampled stuck-at coverage of the capture patterns
.. ============================================================================

================================================
fault-sample: Stuck-at Coverage, Random Sample
================================================

1 Method
========

The stuck-at coverage of the capture patterns of run record capture-sim is
estimated at each level from a uniform random sample of faults. The fault
list holds a stuck-at-0 and a stuck-at-1 fault on every connected pin of
every cell of the level's final netlist. Tap cells have no pins. A sample
of 1,000 faults is drawn from it without replacement (seed 1).

Each fault is simulated on its own, as a copy of the netlist with one
change, through the capture bench with the same 34 patterns and expected
files as ``make check-capture``. An input pin fault ties that pin alone to
a tie cell. An output pin fault ties the net, so every load of the cell
output sees it, and leaves the cell output open. Shift is simulated as
well, so faults on the serial path, on ``scan_en`` and in the clock tree act
while shifting. A run stops at its first wrong bit.

A first version forced each fault from the harness instead. A run then
took 35.4 s on the tile against 1.7 s without the force, so each fault
became a netlist copy.

A fault is detected when an unload bit or a strobed output is known and
differs from the expected value. A fault whose runs show a difference only
as an unknown, or whose run times out (120 s) or crashes, counts as
undetected. Tile faults run on the tile netlist. Top faults run on the top
netlist with the tile stand-ins of check-capture, whose outputs are random
inputs of the patterns and whose inputs are strobed as outputs.

The sample of the tile and of the release 1.1 top was run with ``make
fault-sample`` before the test mode ECO, which took 1,035 s. The tile was
run again with the same result, and the top then on the release 1.2 top of
``build/eco_scan/ssr_top`` (``make fault-sample FAULT_LEVELS=top``, 894 s of
simulation, 15 minutes in all). Every run had one simulator thread, and
five runs went at a time.

The fault lists are described below.

======  =====================  ===========  ===========  =========
Level   Netlist                Cells        Pin faults   Sampled
======  =====================  ===========  ===========  =========
tile    tile, release 1.0      19,278       168,502      1,000
top     top, release 1.2       21,155       142,770      1,000
top     top, release 1.1       21,150       142,742      1,000
======  =====================  ===========  ===========  =========

2 Results
=========

The detected fractions below are estimates from random patterns, with the
95% Wilson interval of the sample. No target is set.

======  =========  ==========  ==================  ==========  ==========  ========  =======  =========
Level   Detected   Fraction    95% interval        Undetected  Unknown     Time-out  Crashed  Wall time
                                                               only                           (s)
======  =========  ==========  ==================  ==========  ==========  ========  =======  =========
tile    826        82.6%       80.1% to 84.8%      146         28          0         0        263
top     839        83.9%       81.5% to 86.0%      118         43          0         0        894
======  =========  ==========  ==================  ==========  ==========  ========  =======  =========

The release 1.1 top, before the ECO, is listed below for comparison. Its
sample is another draw, since the fault list changed with the netlist.

======  =========  ==========  ==================  ==========  ==========  ========  =======  =========
Level   Detected   Fraction    95% interval        Undetected  Unknown     Time-out  Crashed  Wall time
                                                               only                           (s)
======  =========  ==========  ==================  ==========  ==========  ========  =======  =========
top     821        82.1%       79.6% to 84.4%      119         60          0         0        765
======  =========  ==========  ==================  ==========  ==========  ========  =======  =========

The summary lines of the two levels follow.

.. code-block:: text

   FIGURE faults tile: 826 of 1000 sampled stuck-at faults detected, 82.6% (95% interval 80.1% to 84.8%), an estimate from random patterns
   FIGURE faults tile: undetected 146, unknown at an observed bit 28, time-out 0, crashed 0
   FIGURE faults top: 839 of 1000 sampled stuck-at faults detected, 83.9% (95% interval 81.5% to 86.0%), an estimate from random patterns
   FIGURE faults top: undetected 118, unknown at an observed bit 43, time-out 0, crashed 0

The sample of the tile and the release 1.1 top splits by pin and stuck
value as listed below (detected of sampled).

======  ===============  ===============  ===============  ===============
Level   Input, 0         Input, 1         Output, 0        Output, 1
======  ===============  ===============  ===============  ===============
tile    298 of 365       269 of 358       123 of 131       136 of 146
top     289 of 348       258 of 358       138 of 147       136 of 147
======  ===============  ===============  ===============  ===============

A run took 1.3 s on average on the tile (4.7 s at most) and 3.8 s on the
top (9.1 s at most).

3 Undetected Faults
===================

Each undetected fault is placed in the module of its cell. A gate whose name
gives no module takes the module of the nearest named cell or tile pin that
it drives. The reason is taken from the cell and pin where the test mode is
known to hide the fault. Otherwise it comes from the evaluator's good values
in the capture pulses, with the test clock low and high:

* clock net: the net follows test_clk in every pattern, so a stuck value
  stops the clock of the flip-flops behind it, which keep their unknown
  start state;
* not excited: the net never takes the complement of the stuck value in a
  capture pulse;
* excited, not observed: it does, but no wrong value reached a compared
  bit;
* unknown at the fault site: the good value there is unknown (a cell fed
  by storage off the chains).

The undetected faults of the tile are listed below, with the count of
those seen only as an unknown in parentheses.

============  =====================================  ==========
Module        Reason                                 Faults
============  =====================================  ==========
g_lane        excited, not observed                  85
u_accum       excited, not observed                  42
u_input       excited, not observed                  15
u_accum       clock net                              13 (13)
g_lane        clock net                              9 (9)
u_input       clock net                              6 (6)
u_accum       not excited                            4
============  =====================================  ==========

The undetected faults of the release 1.2 top are listed below in the same
way.

==================  =========================================  ==========
Module              Reason                                     Faults
==================  =========================================  ==========
u_normalizer        excited, not observed                      61
u_normalizer        clock net                                  20 (20)
u_clamp             excited, not observed                      13
u_clamp             clamp pass input, held at 1 by test_mode   11
u_return_merge      excited, not observed                      10
u_return_merge      clock net                                  8 (8)
u_control           not excited                                5 (2)
u_flush             excited, not observed                      5
u_control           clock net                                  4 (4)
u_pixel_output      clock net                                  4 (4)
u_spine             clock net                                  4 (4)
u_pixel_output      excited, not observed                      3
u_cfg_reset_sync    reset synchronizer, bypassed               2
u_control           excited, not observed                      2
u_core_reset_sync   reset synchronizer, bypassed               2
u_cfg_reset_sync    excited, not observed                      1 (1)
u_clamp             not excited                                1
u_core_reset_sync   unknown at the fault site                  1
u_input             excited, not observed                      1
u_input             not excited                                1
u_pixel_output      not excited                                1
tile pins           clock net                                  1
==================  =========================================  ==========

4 Causes
========

No sampled fault on a clock net was detected. A clock stopped by the fault
leaves its flip-flops at their unknown start state, so their unload is
unknown in every pattern. That was the outcome of all 28 clock net faults
of the tile (2.8% of the sample), of 57 of the 58 of the release 1.1 top and
of every clock net fault of the release 1.2 top except the one on a tile
pin. In silicon
those flip-flops would hold a fixed value, which the all-zero and all-one
loads would most likely show, but the rule counts them as undetected.

The clamp faults on the pass input B (11 in the release 1.2 sample) are
stuck at 1, which test_mode holds. The other clamp faults and those of ``u_return_merge`` lie on the
tile return. It ORs the clamped outputs of the four tiles of a half before
the spine register, and of the other four with that register after it, so a
wrong value on one input shows only in a pattern in which the three or four
other inputs are 0 and the good value is the other one. With random tile
outputs that is about one pattern in 16 or 32, which 34 patterns often
miss. The reset synchronizer faults are those
that the test bypass hides with both resets at 1. The fault on a tile pin is the tile clock stuck at 0, which the stand-ins
cannot see because they strobe the pin while test_clk is low. In the
release 1.1 sample a second one was a tie cell stuck at its own value.

The faults that are excited but not observed lie mostly in the tile's
evaluation lanes and accumulators and in the top's normalizer, which are
wide arithmetic blocks. Which conditions each of them needs was not
analysed.

5 Not Checked
=============

* The top faults with the tile netlists in place of the stand-ins. The
  stand-ins drive random tile outputs and observe the tile inputs only
  before each capture edge.
* Any fault model beyond stuck-at pins: transition, bridging and
  open faults, and faults inside cells.
* Whether an undetected fault is redundant. Only the tie cell stuck at its
  own value is known to be.
* Other patterns and seeds. The interval above is the error of the sample
  alone.

6 Release 2.0
=============

The release 2.0 netlists were sampled in the same way, 1,000 faults a level
with seed 1. The top ran with ``make BUILD=build/gated RELEASE=2.0
fault-sample FAULT_LEVELS=top FAULT_JOBS=3`` on the release top of commit
``d062ce3`` (1,693 s, three runs at a time). The tile ran on a copy of the
same tile netlist, whose SHA-256 matched the build before and after the
run (442 s, four runs at a time). Both ran beside other jobs, so their wall
times do not compare with release 1.2's. The fault lists changed with the
netlists, so each sample is another draw. The estimates are listed below
beside release 1.2.

=======  ======  ============  ===========  =========  ==========  ==================  ==========  ==========
Release  Level   Cells         Pin faults   Detected   Fraction    95% interval        Undetected  Unknown
                                                                                                   only
=======  ======  ============  ===========  =========  ==========  ==================  ==========  ==========
1.2      tile    19,278        168,502      826        82.6%       80.1% to 84.8%      146         28
2.0      tile    19,566        160,962      815        81.5%       79.0% to 83.8%      152         33
1.2      top     21,155        142,770      839        83.9%       81.5% to 86.0%      118         43
2.0      top     21,931        148,192      826        82.6%       80.1% to 84.8%      130         44
=======  ======  ============  ===========  =========  ==========  ==================  ==========  ==========

The intervals overlap, so the samples show no change of coverage. In the
2.0 tile the clock gates' enables are tested by capture, since their SE
pins are on ``scan_en``, and six sampled faults lay on gates. At the top the
normalizer leads the undetected faults (62 excited and not observed, 23 on
its gated clock net, which leave its flip-flops unknown). The top's two
gates are open in test mode, so faults of their enable OR are not observed.


7 Release 2.1
=============

The release 2.1 netlists of the working build of commit ``a42d855`` were
sampled with ``make BUILD=build/spares RELEASE=2.1 fault-sample`` (five
runs at a time, beside a sign-off), 1,000 faults a level with seed 1. A
fault on a spare cell cannot be detected, since the spare's inputs are
tied and its outputs open, so the summary now counts those faults apart
and gives the fraction without them. The estimates are listed below.

=======  ======  ===========  =========  ==========  ==================  ============  ==================
Release  Level   On spares    Detected   Fraction    95% interval        Without       95% interval
                                                                         spares        without spares
=======  ======  ===========  =========  ==========  ==================  ============  ==================
2.1      tile    6            761        76.1%       73.4% to 78.6%      76.6%         73.8% to 79.1%
2.1      top     9            830        83.0%       80.5% to 85.2%      83.8%         81.3% to 85.9%
=======  ======  ===========  =========  ==========  ==================  ============  ==================

The tile's estimate lies below release 2.0's (81.5%, 79.0% to 83.8%), and
the intervals do not overlap. Its undetected faults lie mostly in the
accumulators (116, 84 of them excited and not observed) and the lanes
(65). Section 8 traces the fall to the draw of the faults and of the
patterns, not to a loss of testability. The top's estimate is release
2.0's within the interval.


8 Trace of the 2.1 Tile's Fall
==============================

The release 2.0 and 2.1 tiles are one synthesized netlist (the same
SHA-256); their final netlists differ by the layout alone: spares, repair
and hold buffers, the clock tree and the chain order, which the stitch
takes from the placement. The runs below are on the working build, whose
tile DEFs and netlists equal those of run records release-2.0 and
release-2.1 byte for byte: the second samples at commit ``8098543`` and
``make fault-trace`` at commit ``1b79d0a``, which adds it.

The fall has two parts.

* The fault draw. A fault on a clock pin or a clock net is never counted
  as detected (section 4). Such faults are 4.41% of the 2.0 tile's fault
  list and 4.32% of the 2.1 tile's (``make fault-population`` on both), but
  the seed 1 samples drew 32 of them from 2.0 and 59 from 2.1. A second
  sample of each (``make fault-sample FAULT_SEED=2``, patterns unchanged)
  drew 47 and 32.
* The pattern draw. Without clock and spare faults the detected share was
  84.2% and 84.6% on the two 2.0 samples, against 81.4% and 79.7% on the
  2.1 samples, all with the capture patterns of seed 1. The chain loads are
  drawn bit by bit in chain order, so one seed loads other values into the
  2.1 tile's flip-flops than into the 2.0 tile's. The loaded state also
  decides which of the tile's 290 clock gates open in capture: in the runs
  below the closed gates held 41.8%, 41.9% and 33.9% of the gated
  flop-pulses of the 2.0 tile with seeds 1 to 3, 42.9%, 48.1% and 38.1% of
  the 2.1 tile's, and 46.1% and 41.6% of both with loads by flop name.

``make fault-trace`` runs the same 600 faults on both tiles: faults that
both final netlists hold (149,268 sites of 153,864 and 153,950; spares and
clock pins left out), drawn with seed 7. Each run loads the chains by chain
position from pattern seed 1, 2 or 3, as ``make fault-sample`` does, or by
flop name from seed 1 or 2 (``--loads-by-name``), so that both tiles then
load the same state into each flip-flop. Its compare lines are listed
below (first is release 2.0, second release 2.1).

.. code-block:: text

   FIGURE faults compare position-1: 600 faults, detected 500 (83.3%) and 484 (80.7%), first only 39, second only 23
   FIGURE faults compare position-2: 600 faults, detected 496 (82.7%) and 480 (80.0%), first only 35, second only 19
   FIGURE faults compare position-3: 600 faults, detected 483 (80.5%) and 489 (81.5%), first only 36, second only 42
   FIGURE faults compare name-1: 600 faults, detected 495 (82.5%) and 495 (82.5%), first only 0, second only 0
   FIGURE faults compare name-2: 600 faults, detected 471 (78.5%) and 470 (78.3%), first only 1, second only 0

With the same state in every flip-flop the two tiles give the same
outcome for 1,199 of the 1,200 faults and seeds. The one that differs is
not the same fault: ``input875`` is a port buffer that the flow named alike
in both layouts for two ports (``cfg_band[10]`` in release 2.0,
``cfg_band[1]`` in 2.1), and the common list matches a fault by cell name,
pin, stuck value and cell kind, not by net. With loads by chain position
the difference follows the seed and changes sign with seed 3, and most
faults that one tile detects alone change with the seed: two seeds on the
2.0 tile alone differ on 58 of the 600 faults as well (31 and 27). The
fall from 81.5% to 76.1% is therefore the draw of faults and of patterns:
on these faults, with the same loaded state, the release 2.1 layout lost
no detection. It also shows that a 34-pattern random estimate moves by
about 3 points between two layouts of one netlist, beside the sampling
interval; patterns kept by flop name, or ATPG, would remove that part.

The trace (``make fault-trace FAULT_TRACE_JOBS=3``, commit ``1b79d0a``)
ran three simulator runs at a time beside the release runs of run record
release-2.1 and took 65 minutes. It was run on the tile alone, since the
top's estimates agree within their intervals.

Since commit ``7f6e562`` the common list leaves out the cells that the
layout flow made and numbered (port, hold, repair and clock tree buffers,
whose names follow the order in which the flow made them), so that a name
in the list stands for the same gate in both tiles; ``make
check-fault-common`` takes a shared synthesized gate and refuses a port
buffer alone, and failed with the earlier rule. ``make fault-trace
FAULT_TRACE_JOBS=4`` then ran again on the same working build (commit
``34318d6``, 58 minutes, beside the release 2.1 target of run record
release-2.2). Its common list holds 143,976 sites of 144,896 and 144,970,
and its 600 faults, drawn with seed 7 from that list, are another sample
than the first trace's.

.. code-block:: text

   FIGURE faults common: 144896 and 143976 of 144970 sites, 600 sampled with seed 7
   FIGURE faults compare position-1: 600 faults, detected 499 (83.2%) and 486 (81.0%), first only 37, second only 24
   FIGURE faults compare position-2: 600 faults, detected 498 (83.0%) and 480 (80.0%), first only 38, second only 20
   FIGURE faults compare position-3: 600 faults, detected 488 (81.3%) and 492 (82.0%), first only 35, second only 39
   FIGURE faults compare name-1: 600 faults, detected 498 (83.0%) and 498 (83.0%), first only 0, second only 0
   FIGURE faults compare name-2: 600 faults, detected 471 (78.5%) and 471 (78.5%), first only 0, second only 0

With loads by flop name the two tiles now give the same outcome for all
1,200 faults and seeds; with loads by chain position they differ by -2.2,
-3.0 and +0.7 points, as in the first trace. The conclusion above holds on
a second sample of faults.
