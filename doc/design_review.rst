.. ============================================================================
.. design_review.rst    Pitcairn-SSR plan review findings
.. ============================================================================

==========================
Pitcairn-SSR Design Review
==========================

1 Findings
==========

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. A second reading of the
plan added cases 14 to 17. Each finding below gives the failing case, its
severity, the fix that the specification now carries, and the test or run that
covers it. Test names are the testbench runs (``+test=NAME``) of the
Pitcairn-SSR Interface Specification's bench.

The findings are listed in the table below.

====  ==================================================  ========  ==================================================  ===============================
No.   Failing case                                        Severity  Fix                                                 Covered by
====  ==================================================  ========  ==================================================  ===============================
1     L = 2, back-to-back screen tiles: flush reads       serious   Commands travel the lane pipeline and read and      ``back2back``; tile
      issued one cycle after the command overtake the               clear in the update stage, after the last slot.     assertion on reads against
      last pass-2 surfel's updates on pixels 0 to 3.                TREADY returns P + 64 cycles after the last beat.   pending updates
2     Cold boot with the rail on: ISO at 1 gates the      serious   Tile clock follows power-good only. Tile reset is   ``power``; top assertion on
      tile clock, so synchronously reset tile flops                 held 8 enabled edges after rail good and core       the reset length
      never see a reset edge.                                       reset release. Clamps hold until ready.
3     A one-beat broadcast needs about 410 spine wires,   serious   Two-beat broadcast, geometry then attributes, of    trial top global route
      94% of the M4 and M6 tracks of a 12 um channel.               120 bits, about 300 wires.                          (spine use of M4 and M6)
4     IR: 10 VDD_SPLAT bumps for 8 tiles give about 3.9%  serious   Drop split 0.4% tile and 2.0% top, 13 VDD_SPLAT     top and tile ``ir`` checks at
      with one source point a bump.                                 bumps, sources at points under each pad.            sign-off
5     Separate input and spine registers give 17          moderate  The input register is the trunk register, with the  ``back2back`` latency check;
      cycles to the last update at L = 1.                           beat and command mux in front of it.                tile latency assertion
6     A clear that zeros the nearest depth makes pass 2   moderate  Clear and reset load the far code. The band test    ``edges`` (two identical
      reject every surfel.                                          is two-sided.                                       screen tiles after reset)
7     A band write during pass 2 applies two bands to     moderate  The band is latched at each screen tile's first     ``registers`` (band writes at
      one screen tile.                                              beat.                                               random cycles)
8     An empty screen tile has no pass-2 beat to start    moderate  The empty beat starts a 64-cycle flush. A zero      ``edges`` (empty screen tile
      its flush, and a zero weight has no reciprocal.               weight gives an all-zero pixel.                     between populated ones)
9     An unexpected power-good fall lets tile outputs     moderate  Output valid comes from the sequencer only. Sticky  ``power``
      reach the pixel port during the synchronizer                  RAIL_LOST holds clamps, tile reset and TREADY.
      delay, and a short dip leaves no trace.
10    cfg_rst_n alone mid-flush resets ISO to 1 and       moderate  ISO resets to 0. The band in use is latched in the  ``resets``
      clamps the rest of the screen tile.                           core domain.
11    The surfel input register never loads while         moderate  Every top flop resets synchronously or loads every  isolation simulation from boot
      TREADY is low, so the isolation simulation sees               cycle.                                              and after traffic
      an unknown.
12    The east block at 14 um is 69% full.                moderate  West block 6 um, east block 19 um, sized from the   floorplan check script
                                                                    synthesized area at 54%.
13    AXI4-Lite pins over the west half of the south      moderate  The pins lie at the west end of the south edge.     floorplan check script, placed
      edge reach the control only over the tiles.                                                                       timing of ``s_axil_*``
14    The surfel input accepts beats while the clamps     serious   TREADY is 0 while the clamp enable register is 1,   ``power``
      are engaged after power-up, so screen tiles leave             which covers ISO, RAIL_LOST and tiles not ready.
      as valid zeros.
15    A screen tile interrupted by rail loss resumes on   serious   An abort clears the sequencer and output valid      ``power``
      cleared accumulators and sends a wrong surface.               pipeline. The input discards beats until one
                                                                    marked first or empty.
16    With a 16-bit weight sum, 500 in-band surfels       moderate  At most 512 surfels a pass. Sums sized for it (W    ``edges`` (512 surfels on one
      wrap the sums and give wrong colors.                          17, D 21, N and C 17 bits each).                    pixel band)
17    Asynchronous reset assertion reaches synchronously  moderate  Each reset synchronizer is followed by two plain    ``resets`` (resets at random
      reset flops at different times, so a register can             flip-flops, so logic sees assertion on an edge.     sub-cycle times)
      be captured half reset.
====  ==================================================  ========  ==================================================  ===============================

2 Review of the Spine Change
============================

The change to SPINE_STAGES = 1 with chained broadcast copies and a split
return (Pitcairn-SSR Specification, section 9) was reviewed in the same way,
from the requirements and the two specifications alone. Its findings are
listed in the table below, numbered on from the first review.

====  ==================================================  ========  ==================================================  ===============================
No.   Failing case                                        Severity  Fix                                                 Covered by
====  ==================================================  ========  ==================================================  ===============================
18    The clamp enable and the valid-pipeline clear stay  serious   None in the RTL. Both are single-cycle paths that   top sign-off ``slack`` in
      single-cycle paths from the west block to column              the sign-off times at every corner. The enable is   func_on and func_off
      3 and to the east block, about 330 um.                        built as one tree from the middle of the spine.
19    scan_en in the registered broadcast would follow    serious   Does not apply: scan_en and scan_in reach the       ``check-shift`` on the routed
      chain data in shift mode.                                     tiles from the ports, unregistered. The interface   top, 36 chains
                                                                    now says where each tile input comes from.
20    Tile chain wires along the spine take 64 more       moderate  Tile chain ports lie on the die edge beyond each    floorplan check script (pin
      tracks, 82% at the west end.                                  tile and cross the tile on M7.                      sides), spine track count
21    "The trunk register is the input register" does     minor     The input register captures at the accepting edge   documentation only
      not match the schedule of section 5.1.                        and the trunk follows it.
22    L = 1 with S = 1 puts rows 4 to 7 at 18 cycles.     minor     The tile's latency assertion fails for that         tile assertion
                                                                    combination. rst_n comes from one register, so
                                                                    both halves enter reset on the same edge.
====  ==================================================  ========  ==================================================  ===============================

3 Cases That Held
=================

The following cases were worked through the plan and held: the pass-1 to
pass-2 boundary on one pixel, back-to-back surfels on one pixel, lane
ownership at L = 1 and L = 2, both latency budgets as counted, single-cycle
broadcast and return at SS (about 0.46 ns and 0.64 ns), the clk_cfg transfers,
shift-mode chains and clamps, port budgets against registered ports, pin
counts on every edge, the tile outline at 58%, the spread of the clock trunk
between port registers (about 20 ps), and the cell ceilings. For the spine
change the latencies of every row, the flush order against the last pass-2
updates and the next screen tile's first updates in every row, the early
NEAR read, the band latch in each half, aborts with beats in the spine
stages, release and power-up, and the four-state isolation rule held.

4 Review of the STATUS.IDLE ECO
===============================

The plan of the STATUS.IDLE change (Pitcairn-SSR Specification, section 10,
and Interface Specification, section 7.1) was reviewed by reading before the
release 1.1 build, with the RTL patch, the ECO configuration and directed
simulation of the patched RTL. Findings on the working files at the time,
which were fixed before the review ended, are numbered with the rest.

====  ==================================================  ========  ==================================================  ===============================
No.   Failing case                                        Severity  Fix                                                 Covered by
====  ==================================================  ========  ==================================================  ===============================
23    The X-after-reset bench reads STATUS whole after    serious   A patch of that bench in the ECO expects 0x13, and  ``make eco-checks``
      reset and expects 0x03, so the own check fails on             the ECO checks run it from the patched copy.        (check-xprop on the patched
      the patched RTL (IDLE reads 1 there).                                                                             RTL and the ECO netlist)
24    The frozen start named the router's database,       serious   The start is the released top's DEF.                ECO sign-off ``frozen``
      whose revision the sign-off cannot read, so the
      frozen check could not run.
25    New cells and nets shared names, which the          serious   New names are checked against both kinds before     ECO sign-off (every netlist
      sign-off's netlist reader refuses.                            they are made.                                      check reads the ECO netlist)
26    The release bench fails on the patched RTL (STATUS  serious   Model and bench patches predict and check IDLE in   ECO sign-off ``bench`` (11
      reads 0x13 where 0x03 was expected).                          every STATUS read.                                  runs)
27    A binner stopped inside a screen tile leaves IDLE   moderate  Section 7.1 says that an unfinished screen tile     ``idle`` (binner stops
      at 0, so a power-down that polls IDLE never ends,             keeps IDLE at 0. The power-down stops the binner    mid-tile)
      and "87 cycles after the last beat" is false.                 at a screen tile's end, and a time-out then
                                                                    aborts an unfinished one.
28    An empty beat at edge n and a read at edge n + 1    moderate  Section 7.1 states that only reads whose address    ``idle`` (each edge read at
      return IDLE = 1 while that screen tile's 64                   transfers at n + 2 or later see the beat, and the   all six read phases)
      pixels are still to leave.                                    power-down polls only after the binner holds
                                                                    TVALID at 0.
29    "IDLE reads 1 during and after core_rst_n" is       minor     IDLE is 1 from the second clk_core edge after       ``idle`` (each reset, read in
      false for reads in the first edges of the reset.              core_rst_n falls, as section 7.1 now says.          the first allowed cycle)
30    The path table left out the clear (ISO, RAIL_LOST,  minor     Row added. The clear is taken from its first copy   ECO sign-off ``slack`` in
      ready, core reset), and a tap at the clamp enable             in the west fence, found by walking back the        every mode and corner
      register's D pin puts a 150 um branch on it.                  buffers from that D pin.
31    The cell table named reduced cells (``*xp*``),      minor     Table corrected to NAND2x1, AOI21x1 and NOR3x1,     ECO script log (masters of
      which the top does not use.                                   which the script places.                            the new cells)
32    "Nearest leaf of the clk_core tree" does not        minor     The rule names the candidates: leaves of the        ECO script log (leaf and
      exclude a clk_cfg leaf or the gated tile clock,               released flush and input registers.                 distance), sign-off
      which stand as near in the west block.                                                                            ``clocks``
33    The plan estimated about 30 rerouted nets, and      minor     The plan counts the 49.                             ECO sign-off ``frozen``
      the frozen check measured 49.                                                                                     (nets_rerouted)
====  ==================================================  ========  ==================================================  ===============================

The following cases held: the edges of section 7.1 after a pass-2 last beat
(IDLE 1 at n + 87, the edge at which TLAST is taken) and after an empty beat
(n + 83), back-to-back screen tiles, the pass gap, ISO written mid-tile, the
clamps reopening, discarded beats after an abort, a rail loss with ISO at 0
(IDLE 1 within the 6 cycles), RAIL_LOST cleared, the tiles not ready during
and after core reset (STATUS 0x19), a rail loss with ISO at 1, cfg_rst_n
alone, both resets, test_mode entry and exit, nothing in flight when IDLE
rises, the clk_core to clk_cfg transfer timed without an exception, the new
cells inside the west fence with no released cell moved, the new registers
off the chains in shift, isolation and X-after-reset, fillers not counted by
the frozen check, the 24-cell ceiling, and the register names that pair the
proofs.

5 Review of the Test Mode Change
================================

The plan of the test mode change (Pitcairn-SSR Specification, section 11)
was reviewed by reading before the release 1.2 build, with the constraints
of the new mode, the ECO script and the log of its first trial on the
release 1.1 top. The reviewer had no part in the plan. The findings and
their fixes are listed below.

====  ==================================================  ========  ==================================================  ===============================
No.   Failing case                                        Severity  Fix                                                 Covered by
====  ==================================================  ========  ==================================================  ===============================
34    The sign-off pairs start and final cells by name.   serious   The scan flip-flops take new names                  ECO sign-off ``frozen`` and
      The swapped registers kept theirs, so open_q,                 (``u_flush.open_q_scan``, ``u_flush.idle_q_scan``)  ``goals``
      legalized one row away, counted as moved against a            and count as two removed and two added cells. The
      goal of 0, and idle_q, which did not move, left an            except list names both registers by pattern.
      except entry that matched no change.
35    The ceiling of 12 added cells left out the hold     moderate  The ceiling is 21, derived from the release's       ECO script log, ECO sign-off
      buffer for the 11 SE pins that missed the margin,             timing in section 11.3, and the script stops        ``goals``
      counted three changed SI pins where the trial                 before it passes a goal.
      changed four, and the script had no cap.
36    The tile views carry no scan_en arcs, so the hold   moderate  The script checks the top's SE pins only. Flat      ``check-flat`` in scan_enable
      check of the tile pins in the ECO session and in              timing of the scan_enable mode covers the path      at SS and FF on the release
      the top's sign-off judged nothing.                            from the top's tree to every tile SE pin.           1.2 netlists
37    The evaluator finds the clocked flip-flops in the   moderate  The evaluator traces every chain flip-flop's clock  ``check-capture``
      same netlist, so a root mux or clock gate whose               pin to test_clk with the capture values of the
      select takes scan_en loses a chain's capture in               controls, and fails one that is not clocked once a
      both, and the check passes.                                   pulse, unless the specification lists it.
38    The hold margin was judged on placement estimates   moderate  After extraction the script checks D, SI and SE of  ECO script log, ECO sign-off
      only, and the sinks of the rerouted clock leaf                every flip-flop on a changed net against the        ``slack`` in every mode
      were not checked.                                             margin, or the release's slack where that was
                                                                    less, and fails below it.
39    The documents kept the falling-edge rule for        moderate  Interface Specification 3.1 and 7.1, integration    documentation;
      ``scan_en``, "not timed", "no capture simulation",            notes 6.2, 6.3, 9 and 11 and the README are         ``check-shift`` with the ECO's
      "IDLE is not on a chain" and the old chain                    updated. Chain 32 has 819 flip-flops, so a shift    chain report
      lengths.                                                      takes 819 cycles.
40    The tile budget's reason (a route over the tile)    minor     The reason is the top's tree ahead of the tile pin  documentation
      does not hold for ``scan_en``, flat timing runs               (section 11.1). Flat timing runs SS and FF, and
      only SS and FF, and the SE hold misses were                   the figures are the sign-off's.
      quoted from three different sources.
41    The capture bench tied ``test_mode`` to 1 from      minor     The capture bench enters test mode with every       ``check-capture``,
      time 0, so its test mode assertion could never                clock low, as the shift bench does.                 ``check-test-mode-rule``
      fire.
====  ==================================================  ========  ==================================================  ===============================

The review found sound: one input delay on ``scan_en`` checked at the SE
pins covers both transitions, since ``scan_en`` reaches only the SE pins
and the tile ports (the root muxes, the clock gate, the reset bypass and the
clamps take ``test_mode``); the top's budget and the tile's 0 ps minimum;
the port buffer and the east group of the new cells; both registers in one
clk_core chain of the always-on domain, with the chain's output polarity
kept; the Manhattan cost rule with both orders and the two-link option; and
the frozen start, keep list and equivalence with ``scan_en`` at 0.

6 Review of the Clock Gating Plan
=================================

The clock gating plan of release 2.0 (Pitcairn-SSR Specification, section
12) was reviewed by reading, with the gating patch, the clock gate wrapper,
the locked tile and top RTL, the synthesis script's gating option, the
synthesized and final netlists of the trial build, the clock tree logs of
both levels and the slack lines of the trial sign-off runs. The enables of
the tile gates were traced gate by gate in the synthesized tile netlist, and
the test pins of the tile gates in its final netlist. The top's timing run
was still writing its reports during the review, so its figures below are
the worst slack lines and clock arrivals that it had written. The layout
scripts were read only for the gate placement rule, the top's power check
had not produced a figure, and nothing was simulated. The findings are
listed in the table below.

====  ==================================================  ========  ==================================================  ===============================
No.   Failing case                                        Severity  Fix                                                 Covered by
====  ==================================================  ========  ==================================================  ===============================
42    Specification 12.3 puts the normalizer's enable     moderate  The section derives the budget as it is, a full     sign-off ``slack`` (clock
      well inside the half cycle. In the trial top's                cycle less the gate's early clock arrival, and      gating check at the gate's ENA)
      timing at SS (func_on) the gate's ENA has 100 ps              gives the trial's slack (100 ps at SS, 515 ps at    in func_on and func_off at SS
      of setup slack, from                                          FF). The claim of a half-cycle margin is removed.
      u_return_merge.east_pixel[35], because clk_core
      reaches the gate 426.5 ps ahead of its last
      register (clock tree log).
43    The plan counts no cost of the gates beyond the     moderate  Section 12.6 lists the hold cells and tree cells    sign-off ``power`` at both
      gates and the tree. The trial top has 2,094 hold              of each level with their power. The top's tree      levels; ``check-flat`` for the
      cells against 1,168 in the released top (on beat_q            balance between the gated branches and the tile     later top clock at the tile
      538, spine_west_q 437, trunk_data 327 and                     clock branch is to be explained in a run record     pins
      east_pixel 236), 445 clk_core tree buffers against            before the layout is accepted.
      362, and its port registers are clocked about 35
      ps later at FF. The tile repair added 414 hold
      buffers against 232.
44    The top's saving rests on nothing measured. The     serious   Run record power-baseline gives the load share of   sign-off ``power`` and
      top's power check errored (no tile report.json in             each group, and the top's power is measured on the  ``goals`` at the top (not
      the gated tile's sign-off folder), the rows read              trial with the tile's report in place. The bound    covered yet)
      "see record", and neither run record                          stands only if the normalizer's clock is stopped
      power-baseline nor release-2.0 exists. The bound              in about 60% of workload cycles once the larger
      of 6.35 mW needs 2.12 mW saved. By the released               gated tree is paid for.
      top's instance power, at most 3.77 mW can be gated
      (normalizer flip-flops 1.59, the 187 buffers that
      clock only them 1.90, beat register 0.28).
45    Section 12.6 gives the tile tree as 202 cells and   minor     The figures are taken from that trial and named by  documentation
      1.46 mW. The trial whose 5.92 mW the table quotes             it. The 40 um rule never gave a gate a tree of its
      built 136 clock buffers, all 290 gates drive their            own, and the text says so.
      flip-flops directly, and the clock power is 1.41
      mW with the gates.
46    Exactness after test mode. Interface Specification  minor     Section 12.2 and the Interface Specification state  not covered
      3.1 lets the tester leave test mode with both                 that core_rst_n must be asserted after
      resets high. After an all-zero load with the                  ``test_mode`` falls before functional use, as
      clamps engaged, field_delay[0] equals east_pixel              section 7.1 already says for IDLE.
      and moved_q is 0, so the gate stays shut with scan
      data in stages 1 to 6. Release 1.2 flushes itself
      in 6 cycles. A first flush pixel equal to the idle
      input (all zero) leaves with the scan value.
47    Section 12.4 says the normalizer's compare is not   minor     Text corrected. The unobserved faults are those of  ``check-capture-fault``
      observed by capture. The compare feeds moved_q[0],            the OR and the two ENA pins.
      a chain flip-flop, so it is observed. Only the OR
      of the seven terms and the gates' ENA pins at the
      top are not.
====  ==================================================  ========  ==================================================  ===============================

The following cases were worked through and held.

* Tile enables. Synthesis reports 290 gates for 1,674 bits with no kept
  multiplexer. Every gate's enable cone in the synthesized netlist contains
  ``reset_n_q``, and each of the 216 accumulator gates also contains the
  clear (``cmd_valid_q[5]`` and ``cmd_pixel_q[5]``). For pixel 3 the near
  gates (``clockgate$_112`` to ``_114``) and the sum gates (``_115`` to
  ``_117``) take the lane 0 update flag and ``stage_pixel[4]`` equal to 3,
  ORed with the reset and with the clear of pixel 3. Each enable is
  therefore the register's own load condition in every cycle, so
  back-to-back updates of one pixel, pass 1 near updates followed by pass 2
  sum updates, a clear beside an update of another pixel, reset and the
  first cycle after ``rst_n`` lose no update. A clear and an update of the
  same pixel give the clear, as in release 1.2, and the tile assertions
  exclude that case. Aborts and ``cfg_rst_n`` do not reach the tile
  registers, and the tile reset of 8 enabled edges opens every gate.
* Normalizer gate. By induction ``field_delay[0]`` holds the previous input,
  because the clock stops only when the input equals it. The reciprocal has
  four stages of pure functions, so six stages need the current compare and
  five history bits. The six bits stop the clock only after eight equal
  samples, which leaves one bit to spare. The clamps hold ``east_pixel`` at
  0 from the second edge of the synchronous core reset, the history is set
  at its first edge, and the 4-cycle minimum reset with the six cycles after
  it clears every stage before the compare can shut the gate.
* Beat gate. Its enable is the beat register's own reset and load
  condition, and abort touches neither.
* Enable timing at SS. The worst tile gate enable has 266 ps of slack and
  starts at ``reset_n_q``. The worst accumulator endpoint went from 58.3 ps
  (decode to the hold multiplexer) to 64.8 ps (the sum loop itself), so the
  loop did not get longer. The beat gate has 566 ps.
* Hold at FF. The tile's worst hold is 9.6 ps and the top's 7.5 ps, both on
  SI paths, with gate enables at 125 ps or more and tile SE pins at 69 ps.
  The clock arrivals of the tile's port registers spread by 10 ps at SS,
  the gated ones included, and the top's beat register lies inside the
  spread of its port registers at FF, well within the 50 ps bound.
* Test control. All 290 tile gate SE pins trace to ``scan_en`` through an
  even number of inverters. The tile adder is observed in capture under the
  same condition as behind the release 1.2 multiplexer. The capture
  evaluator reads each gate's latch in each pulse, including the second
  pulse, and fails an edge behind a closed gate or an unknown clock. A gate
  whose test pin is lost is closed in capture as a legal case, so it is
  found by the shift simulation and the planted ``gate_se`` case.

Two further points came up while the normalizer's proof of ``make
check-gating-proof`` was set up, after the review above. They are listed
below with the rest.

====  ==================================================  ========  ==================================================  ===============================
No.   Failing case                                        Severity  Fix                                                 Covered by
====  ==================================================  ========  ==================================================  ===============================
48    Specification 12.2 said the clock stops after       minor     Text corrected to eight samples, one more than the  documentation
      seven equal samples. With the current compare and             six stages need.
      six history bits it stops after eight.
49    A core reset of 4 port cycles holds the             minor     Stated in specification 12.2 as a limit of the      not covered; the normalizer
      synchronized reset for 6 edges. At power-up the               exact claim. No output reads stage 6 in that        proofs hold the reset for 8
      first can find the gate closed, so stage 6 can                cycle, since no pixel is valid.                     edges
      differ from release 1.2 for one cycle after the
      release.
====  ==================================================  ========  ==================================================  ===============================

Two more points came up in the release 2.0 sign-off. They are listed below
with the rest.

====  ==================================================  ========  ==================================================  ===============================
No.   Failing case                                        Severity  Fix                                                 Covered by
====  ==================================================  ========  ==================================================  ===============================
50    The top's SS view gave 28.13 ps for the setup arc   moderate  Release 2.0 writes the top's views with the term    ``make check-views``; the
      of ``s_axis_surfel_tvalid`` (rise) where flat                 off (Pitcairn-SSR Tools, section 6.5). The tile's   tile's views and those of
      timing gave 22.32 ps. The router's timer adds a               views keep it, since a top laid out from views      releases 1.0 to 1.2 are
      joint-input delay where a port reaches several                without it came out worse (run record top-2.0,      listed in the integration
      inputs of one gate, and the sign-off timer has                trial 8). The term only ever raised an entry, so    notes (section 10.3)
      none; the tile's views carried up to 12.4 ps of               those views are pessimistic at the level above.
      it on the hold arcs of its configuration inputs.
51    The normalizer's miter against release 1.2 did      moderate  The equality is proved in three parts that each     ``make check-gating-proof``
      not decide: its multipliers are bit-blasted on                decide: datapath, levels and loads (Pitcairn-SSR    (each part also fails on its
      both sides, and the induction step ran 30                     Specification, section 12.7). The miter still       bad copy)
      minutes without an answer.                                    runs and is printed as undecided.
====  ==================================================  ========  ==================================================  ===============================
