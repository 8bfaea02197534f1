.. ============================================================================
.. verification.rst    Pitcairn-SSR testbench, checks and known gaps
.. ============================================================================

===============================
Pitcairn-SSR Verification Plan
===============================

1 Testbench
===========

The self-checking testbench ``ssr_tb`` drives ``ssr_top`` at its ports
only. It holds a bit-accurate reference model of evaluation, both passes,
read-and-clear and normalization, and a predictor of TREADY, the flush
schedule, aborts, STATUS and TILE_COUNT, all written from the Pitcairn-SSR
Interface Specification. The tile is tested where it stands, through the
top. In every cycle the bench checks TREADY exactly, that TVALID, TUSER and
TLAST are low outside the flush slots, the AXI4-Lite handshakes and
responses, and every pixel against the model. Nothing is judged before each
reset has acted, because gate-level runs start from an arbitrary state.

The runs are listed below. Together they simulate in about 1 s of CPU.

================  ==========================================================
Run               Content
================  ==========================================================
workload          22 screen tiles with empty and one-surfel ones and one of
                  512 surfels, whose pass 2 lasts 2,044 cycles; prints
                  throughput_pct, pass2_from_ns and pass2_to_ns
back2back         screen tiles at the fastest schedule, the last pass-2
                  surfel and the next first surfel covering all 64 pixels
power             cold boot, power-down, power-up with ISO cleared early and
                  late, power-good falls mid-flush, a 3 ns dip in pass 2,
                  beats discarded after an abort, a RAIL_LOST clear against
                  a new loss in each of eight cycles around it
resets            each reset alone at its minimum length in pass 2 and in a
                  flush, both together, an access in the first cycle after
crossings         cfg_rst_n at twelve offsets around every clk_cfg transfer
registers         reset values, strobes, SLVERR, read and write of one
                  register in one cycle, BAND writes at random cycles
edges             two identical screen tiles after reset, uncovered pixels,
                  an empty screen tile between populated ones, the pass
                  boundary on one pixel, 512-surfel lists at near-full sums
random, seed 1/2  30 random screen tiles each, with register traffic
================  ==========================================================

2 Own Checks
============

The checks that the sign-off command does not make are listed below. Each
fails on a missing input, an unparsed line, a crash or a time-out, and each
was seen to fail once on a bad input.

=================  ==========================================================
Target             Check
=================  ==========================================================
check-xprop        four-state run of the RTL and the netlist from an unknown
                   start: no control output unknown after reset
check-iso          four-state run of the top netlist with every tile output
                   unknown and the clamps engaged, from boot and after
                   traffic: no unknown at any top flip-flop or output
check-shift        a pattern shifted through each of the 36 chains
check-slvt         SLVT share of cells at each level, at most 32%
check-place-tile   placed tile: no unconstrained endpoint, no SDC name that
                   matches nothing, no illegal macro, no open supply pin
check-tile, -top   utilization, pin sides, orientation, chains and layers
                   of the placed design against the floorplan
=================  ==========================================================

3 Proofs and Assertions
=======================

The placed tile netlist, scan included, is proved equal to the RTL with
``scan_en`` held at 0. Assertions in the RTL check the update latency of
every pixel, that no read-and-clear overtakes a pending update or follows a
later surfel's early NEAR read, the spacing of geometry beats, the tile
reset length of 8 enabled edges, the pixel exit latency of each half, and
that no valid pixel leaves outside a command slot.

4 Mutant Survivors
==================

The mutants that no port-level test reaches are listed below with the
reason. The specification's bars are met at both levels.

==============================================  ============================================
Mutant                                          Reason
==============================================  ============================================
a clamp bit stuck open (u_clamp6, bit 23), and  While the clamp enable is 1 the valid
a clamp enable forced open (u_clamp7)           pipeline is held clear, so a pixel that
                                                passes an open clamp leaves with TVALID 0,
                                                where TDATA is not defined. The isolation
                                                simulation covers the clamps.
TILE_COUNT bit 21 stuck in its increment        needs 2^21 flushes, about 134 M cycles
the reset and clear condition of one color      no port-level difference was seen in any
sum held at 0 (ssr_tile_accum)                  run; the only case that needs it, an update
                                                and a clear on one pixel at one edge, is
                                                excluded by the acceptance rule and by an
                                                assertion
==============================================  ============================================

5 Known Gaps
============

The bench does not run test_mode with capture, and never toggles test_clk.
Shift mode is covered by check-shift alone. The bench cannot force tile
outputs unknown without reaching inside the design, so the four-state part
of power-good loss is left to check-iso. The RAIL_LOST set and a software
clear in exactly one cycle are covered by one sweep of eight offsets. The
model was written from the same reading of the specification as the bench,
and its independent evidence is the exponential table against its formula
and one pixel worked by hand. Only L = 2 and S = 1 are run, because the
bench takes no parameter. The latency figures of check-iso are measured on
tile row 0 with one surfel.
