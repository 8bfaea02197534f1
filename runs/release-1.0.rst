.. ============================================================================
.. release-1.0.rst    Release 1.0 of both levels
.. ============================================================================

==============================
release-1.0: Release 1.0
==============================

Release 1.0 is the build of commit ``82c7f8d`` made by ``make signoff`` from
a clean checkout in run record signoff-clean. On that build,
``signoff run signoff/ssr_tile.toml --release`` and then
``signoff run signoff/ssr_top.toml --release`` were run, each with its own
``--out``. Both gave SIGNOFF PASS with the release bars, and
``signoff/pending`` does not exist, so nothing is open. Every own check of
the same build passed (run record signoff-clean, section 2).

1 Verdicts
==========

The verdict lines of the tile's release run follow.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  crossings    2 of 2 items passed, 59 s
   PASS  equiv        5 of 5 items passed, 66 s
   PASS  parasitics   3 of 3 items passed, 87 s
   PASS  electrical   13 of 13 items passed, 89 s
   PASS  slack        30 of 30 items passed, 91 s
   PASS  corners      11 of 11 items passed, 92 s
   PASS  routing      6 of 6 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 115 s
   PASS  bench        12 of 12 items passed, 243 s
   PASS  exceptions   3 of 3 items passed, 258 s
   PASS  constrained  19 of 19 items passed, 258 s
   PASS  clocks       10 of 10 items passed, 258 s
   PASS  sdc          20 of 20 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  drc          3 of 3 items passed, 416 s
   PASS  rtl          6 of 6 items passed, 426 s
   PASS  gatesim      18 of 18 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 445 s
   PASS  power        3 of 3 items passed, 624 s
   PASS  ir           2 of 2 items passed, 651 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ssr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The verdict lines of the top's release run follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  grid         9 of 9 items passed, 36 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  parasitics   3 of 3 items passed, 71 s
   PASS  electrical   25 of 25 items passed, 72 s
   PASS  slack        81 of 81 items passed, 74 s
   PASS  corners      17 of 17 items passed, 75 s
   PASS  macros       7 of 7 items passed, 75 s
   PASS  crossings    10 of 10 items passed, 94 s
   PASS  routing      6 of 6 items passed, 174 s
   PASS  bench        14 of 14 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  gatesim      18 of 18 items passed, 216 s
   PASS  power        4 of 4 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  clocks       26 of 26 items passed, 276 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  constrained  33 of 33 items passed, 277 s
   PASS  sdc          40 of 40 items passed, 280 s
   PASS  rtl          7 of 7 items passed, 344 s
   PASS  ir           3 of 3 items passed, 356 s
   PASS  drc          3 of 3 items passed, 604 s
   PASS  mutants      2 of 2 items passed, 611 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ssr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Figures
=========

The main figures of the release runs are listed below against their
targets.

==================================  ========================  ==========================================
Figure                              Target                    Release 1.0
==================================  ========================  ==========================================
Setup slack, SS, every mode         >= 0                      tile +27.7 ps, top +41.0 ps
Hold slack, every mode and corner   >= 0                      tile +10.1 ps (FF), top +9.8 ps (FF)
Static IR drop, tile                <= 0.4%                   VDD 0.296%, VSS 0.352%
Static IR drop, top                 <= 2.0%                   VDD 1.610%, VDD_SPLAT 1.154%, VSS 1.740%
Clock slew at TT                    <= 60 ps                  tile 25.1 ps, top 32.4 ps
Port register skew, clk_core SS     <= 50 ps                  tile 3.0 ps, top 17.5 ps
Throughput (goal)                   >= 100%                   100%
Die area (goal)                     <= 4,630 and 46,300 um2   4,629.6 and 46,289 um2
Synthesized cells                   <= 46,000 and 30,000      17,740 and 13,505
Power at the workload               n/a                       tile 7.81 mW, top 71.07 mW
Coverage, lines and branches        >= 90%                    tile 99.5% and 98.6%, top 98.9% and 98.3%
Mutants, all and control            >= 85% and 70%            tile 100% and 95%, top 96.7% and 90%
==================================  ========================  ==========================================

A release does not count the extra boundary bench, so the top's mutant
scores are those of the main bench alone. Its survivors are the two clamp
mutants, which the boundary bench kills in every other run, and the
TILE_COUNT bit 21 mutant, which check-count kills on the RTL. The tile's one
survivor is the accumulator clear priority, which check-accum proves to
change no output for the tile resets that the top makes.

3 Worst Paths
=============

The paths below are taken from the timing reports of the two release runs,
the path reports and the endpoint table of each mode at SS and FF. The
endpoint table keeps the worst path of each endpoint, so each row is a
different endpoint. Slacks are in ps, and a mode column lists every mode that reads
the same slack.

3.1 Top Setup at SS
-------------------

The five worst setup paths of the top are listed below.

==========================  =============================  =================  =====
Start                       End                            Modes              Slack
==========================  =============================  =================  =====
``s_axis_surfel_tuser[3]``  ``u_input.band_in_use[6]``     func_on, func_off  +41.0
``s_axis_surfel_tuser[3]``  ``u_input.band_in_use[11]``    func_on, func_off  +41.5
``s_axis_surfel_tuser[3]``  ``u_flush.launch_count_q[1]``  func_on, func_off  +44.2
``s_axis_surfel_tuser[3]``  ``u_input.band_in_use[5]``     func_on, func_off  +45.8
``s_axis_surfel_tuser[3]``  ``u_input.band_in_use[1]``     func_on, func_off  +47.0
==========================  =============================  =================  =====

All five start at the ``empty`` marker of TUSER, which arrives 450 ps
after the mean clock arrival and is decoded before any register (an OR2,
two AO32 and an inverter), and the worst path also carries five hold
buffers of about 160 ps (``hold8503`` and ``hold8504`` at the port,
``hold8438``, ``hold8439`` and ``hold9749`` before the D pin). The first
thing to try for margin is to remove the hold buffers that the sign-off's
own FF hold reading does not need, because the router reads port hold up to
60 ps more pessimistically (Pitcairn-SSR Tools, section 6.2), and the next
is a register on TUSER ahead of the decode, which is an RTL change for a
later release.

The paths that follow, from ``u_normalizer.normal_low[2][0]`` to
``u_normalizer.normal_mean[2][19]`` and ``[2][8]``, read +48.2 and +48.5 ps.

3.2 Tile Setup at SS
--------------------

The five worst setup paths of the tile are listed below. The tile has one
functional mode (func).

=============================  ====================================  ====  =====
Start                          End                                   Mode  Slack
=============================  ====================================  ====  =====
``cfg_band[2]``                ``g_lane[1].u_lane.sum_wr5``          func  +27.7
``g_lane[1].u_lane.dx1[7]``    ``g_lane[1].u_lane.zx_high2[16]``     func  +38.0
``g_lane[1].u_lane.dx1[7]``    ``g_lane[1].u_lane.zx_high2[21]``     func  +38.9
``g_lane[0].u_lane.dxx_low2``  ``g_lane[0].u_lane.form_a_low3[13]``  func  +39.9
``g_lane[0].u_lane.dxx_low2``  ``g_lane[0].u_lane.form_a_low3[14]``  func  +40.5
=============================  ====================================  ====  =====

The worst path is the depth band test of stage 5, a 12-bit compare of the
depth difference against ``cfg_band`` feeding the pass 2 write enable, and
its start takes the whole 650 ps input budget of the spine ports. The band
width is a control register that changes only between screen tiles, so a
budget of its own at both levels, or a register on ``cfg_band`` inside the
tile, would be tried next. The lane paths behind it (the depth product of
stage 2 and the conic product of stage 3) are 10 to 13 ps better and would
then bound the tile.

3.3 Hold at FF
--------------

The three worst hold paths of each level are listed below.

=====  ====================================  ======================================  ===========  =====
Level  Start                                 End                                     Modes        Slack
=====  ====================================  ======================================  ===========  =====
top    ``u_input.beat_q[168]``               ``u_input.beat_q[42]`` (SI)             all four     +9.8
top    ``u_input.trunk_data[53]``            ``u_input.trunk_data[6]`` (SI)          all four     +9.9
top    ``u_normalizer.field_delay[3][126]``  ``u_normalizer.u_recip.recip[1]`` (SI)  all four     +9.9
tile   ``u_accum.read_data[47]``             ``u_accum.dsum[6][15]`` (SI)            func, shift  +10.1
tile   ``in_data[51]``                       ``u_input.in_data_q[51]``               func, shift  +10.3
tile   ``u_accum.read_data[138]``            ``u_accum.csum[3][1][15]`` (SI)         func, shift  +10.3
=====  ====================================  ======================================  ===========  =====

All but one are scan links from a register to the scan input of its
neighbour in the chain, and the other is the spine port ``in_data[51]``
into the input register of the tile. The flow repairs hold to a margin of
10 ps at both levels, so these paths sit at that margin by design. The
links have 0.83 to 0.87 ns of setup slack at SS, so a larger hold margin
in the repair (15 to 20 ps) would be tried next, at the cost of hold
buffers and area only.

4 Not Checked
=============

DRC ran on 36 of the tile's 60 windows and on 99 of the top's 492, and the
markers of the rules that stock ASAP7 blocks break are not judged. The rtl
check rests 307 of 8,980 top compare points on 20,000 random cycles. The
top is timed through the tile's Liberty views at sign-off, and across the
tiles only by the project's flat timing. The VDD_SPLAT and VSS drops count
each tile at the most active row's power at its supply pins, so they are
estimates. No simulation runs capture, and the transitions of ``scan_en``
and ``test_mode`` are not timed.
