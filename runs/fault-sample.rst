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
(65). The cause was not traced. The draw changes with the netlist, and the
tile's cells, placement and hold buffers changed in release 2.1, so part of
the difference may be the draw. The top's estimate is release 2.0's within
the interval.
