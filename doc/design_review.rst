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

7 Review of the Spare Cell Plan
===============================

The spare cell plan of release 2.1 (Pitcairn-SSR Specification, section 13)
was reviewed by reading before the release build, with its set and site
files, the insertion script, the spare check and the clock transition
constraint. Concrete changes were worked through the release 2.1 trial
layouts of both levels, of which the tile's is the one that the 2.1 tile
sign-off read. Each change was made in the router's timer on the level's
final database and parasitics (func_on at the top, func in the tile, SS and
FF), by moving the spare inputs off their tie net and connecting the outputs
in the session. New wires count as capacitance of 0.173 fF per um of
Manhattan length, without resistance. Figures marked "router" come from
these sessions. The 2.1 tile sign-off had finished during the review, and
the 2.1 top sign-off had reported timing but no power. No change was routed,
and nothing was simulated. The findings are listed in the table below.

====  ==================================================  ========  ==================================================  ===============================
No.   Failing case                                        Severity  Fix                                                 Covered by
====  ==================================================  ========  ==================================================  ===============================
52    An extra term in lane 1's band test misses setup.   serious   None in the plan yet. Section 13.3 must give the    not covered (the spare check
      The AO21x1 of tile set r1c1, put between                      allowance by path group from the released slack,    measures distance only)
      remap6686/Y and sum_wr5/D (12.6 and 12.9 um),                 and must say that the band and write flags of the
      takes that flag from 22.1 ps to -44.9 ps at SS                lanes and the tile outputs take no metal-only
      (router, 2.1 tile). Lane 0's flag has 33.7 ps and             change unless the layout keeps a margin on them.
      out_pixel[48] 28.6 ps, and an XOR2x1 of set r1c3
      on that output leaves 0.0 ps. Of the tile's 5,692
      endpoints 687 have less than the 170 ps of section
      13.3 (771 of 5,858 in release 2.0).
53    Release 2.1 is not release 2.0 with spares.         serious   The release 2.1 mode files must be read by          2.1 tile sign-off ``goals``
      Synthesis of both levels could not read the                   synthesis as they are by the router, and the build  (fails on power_mw); no check
      release 2.0 mode files that the release 2.1 mode              must stop on a constraint file that it cannot       reads the synthesis log
      files source, as both synthesis logs report, so it            read. The cost of the spares is then taken from a
      timed no path and built for area. The 2.1 tile has            rebuilt 2.1 against release 2.0.
      no clock gate where release 2.0 has 290, and its
      sign-off reads 7.565 mW against the goal of 6.25
      mW (5.918 mW in release 2.0).
54    The wire model of section 13.3 leaves out the slew  moderate  Section 13.3 counts the setup time at the slew of   ECO sign-off ``slack`` at every
      at the changed pin. In the case of finding 52 the             the new driver and uses M2's resistance for local   corner
      AO21x1 drives sum_wr5/D at 45.0 ps against 11.1               wires.
      ps, and the register's setup time grows from 23.7
      to 33.6 ps, which the 170 ps sum does not count.
      It also takes 32.3 ohm per um, where M2 and M3
      have 46.2 and 36.3 in the platform's values.
55    The clock transition table of section 13.5 is that  minor     The table is to be taken from SDFHx1, and the hold  sign-off ``clocks`` slew (2.1
      of DFFHQNx1, while 2,704 of the tile's 2,713                  growth that matters is at FF (1.3 to 12.1 ps from   tile 40.6 ps at TT); ``make
      registers and 2,580 of the top's 2,591 are SDFHx1             20 to 80 ps). The 80 ps target stands, on the safe  check-gates`` slew at SS, TT
      (2.1 final netlists). For SDFHx1 (RVT, SS, data at            side.                                               and FF
      20 ps) the window is 39.0 ps at a clock transition
      of 20 ps, 41.1 ps at 80 ps and 58.3 ps at 320 ps,
      so it grows by 2.1 ps to 80 ps, not 9.9 ps.
56    The cell list of section 13.1 for STATUS.ABORTED    minor     The list is to be corrected. Section 14 names the   ECO script log (masters and
      has no XNOR2x1, but the released top has no                   cells of the worked mapping, and no BUFx2 is        sites of the used cells)
      cfg_edge_next net. Synthesis merged the compare               needed for hold (18.9 ps or more at FF).
      into RAIL_LOST's hold term (_23351_, AO221x1), so
      the clear needs its own XNOR2x1. The worked
      mapping takes 14 of the control set's 27 cells and
      leaves no INVx1, so a second change there uses the
      XOR2x1 as its inverter.
57    The spare check looks for spare names in            minor     The check is to read chain membership from the SI   ``make check-spares-fault`` (no
      scan_chains.txt, which holds one line per chain               and QN pins of the netlist, with a planted          chain case yet)
      (number, clock, length) and no flip-flop names, so            stitched spare among its bad inputs.
      its chain test can never fail. A stitched spare is
      caught only because its SI leaves the tie net and
      its QN gains a load.
58    The top's spine sets stand 38.4 um apart and the    minor     The pitch of the spine sets is to be derived with   ``make check-spares``
      clamps fill the spine's edge rows, so the distance            a stated margin under 25 um.
      reaches 19.2 + 5.8 = 25.0 um. The 2.1 top measures
      24.96 um (u_clamp0.g_bit[51].u_and to spine1), and
      25 cells lie more than 24 um from a set. A rebuild
      that moves one clamp by 0.1 um fails the check.
59    A spare flip-flop cannot join a gated group. The    minor     Section 13.4 is to state that a change inside a     not covered
      spares sit on the free-running nets, while the                gated group adds the hold select, and count its
      normalizer's registers are behind its gate (leaves            delay.
      of _03836_). A register added there loads in every
      cycle unless an AO22x1 and an INVx1 hold it with
      the gate's enable, and 50 normal_mean and 61
      color_mean endpoints have less than 100 ps at SS
      (router, 2.1 top).
====  ==================================================  ========  ==================================================  ===============================

The following cases were worked through and held.

* STATUS.ABORTED at the top. The change reads ``write_data_q[5]``,
  ``write_strb_q[0]`` and ``write_addr_q[3:2]`` (QN pins), the write decode
  ``_04761_``, the synchronized cfg reset ``net2803``, the QN pins of
  ``cfg_phase_q`` and ``cfg_phase_seen_q``, the clamp term ``_04386_`` (ISO,
  RAIL_LOST and not READY, at ``_15865_/Y``), the inverted IDLE on
  ``net1087`` (tapped at ``_16319_/A1``), the core reset ``net2778`` and the
  STATUS read select ``_04843_``. It drives ``hold12493/A``, the first hold
  buffer ahead of ``s_axil_rdata[5]/D``, which it takes from ``_04864_``.
  The clamp enable's own D net runs through ``_22562_`` about 69 um north of
  the control set, so the mapping reads ``_04386_`` instead. The two differ
  only in core reset, where ABORTED's own reset wins. The control set serves
  all of it with 89.6 um of new wire in 26 connections, the longest 11.3 um.
  The new register's D has 619.5 ps of setup slack at SS and 27.6 ps of hold
  slack at FF, and the clear request's D 758.8 ps and 18.9 ps
  (``rail_clear_q`` has 739.8 ps and 25.9 ps). ``s_axil_rdata[5]/D`` goes
  from 471.1 to 440.4 ps at SS and from 41.5 to 30.1 ps at FF. The level's
  worst stays at 24.96 ps and 9.74 ps (router, 2.1 top).
* CTRL.ISO reset to 1 at the top. The XOR2x1 left in the control set, with
  its second input on the set's TIEHIx1, inverts ``_15087_`` (the iso
  register's D, ``_23345_/Y``), and a NAND2x1 with ``net2803`` drives iso's
  D, with 13.0 um of wire. Setup goes from 669.9 to 615.2 ps at SS, and hold
  from 38.6 to 59.4 ps at FF (router, 2.1 top).
* A further term in the normalizer's gate enable. The OR2x2 of set spine9
  takes ``_04740_`` (``remap9702/Y``) and drives
  ``u_normalizer.u_clock_gate.u_icg/ENA`` over 16.3 and 14.9 um. Setup goes
  from 182.9 to 118.5 ps at SS, and hold from 179.6 to 206.8 ps at FF
  (router, 2.1 top).
* Spare clocks. Each spare flip-flop is a leaf of the built tree and is
  clocked as its neighbours are. The clk_core spare of the control set is on
  ``clknet_leaf_7__04140_`` at 387.7 to 445.5 ps at SS (``rail_lost`` 391.1
  to 450.3 ps) with a slew of 28.3 ps (36.9 ps). The clk_cfg spare is on
  ``clknet_leaf_5__04751_`` at 419.1 to 476.3 ps (``rail_clear_q`` 418.9 to
  476.3 ps). The tile spare of set r1c1 is on ``clknet_leaf_15_clk`` at
  110.4 to 132.9 ps (``sum_wr5`` of lane 0 at 109.9 to 132.3 ps). The worst
  clock pin slew is 58.2 ps in the tile and 47.2 ps at the top, the spares'
  54.1 and 40.4 ps (router, largest over SS and FF).
* Chains. The nearest links add little wire. The clk_core spare goes between
  ``u_flush.tile_count[19]`` and ``u_control.u_pgood_sync.meta_q`` (1.2 um
  more) with hold slacks of 24.4 and 28.0 ps at FF on the two SI pins, and
  the clk_cfg spare between ``s_axil_rdata[8]`` and ``s_axil_rdata[5]`` (no
  more wire) with 26.9 and 27.4 ps. The tile spare of r1c1 goes between
  ``g_lane[1].u_lane.zx_high2[11]`` and ``zx_low2[11]`` (1.2 um more).
* Masks. Every spare input reaches its tie net through a V1 on its M1 pin
  (the control set's tie net has 52 V1, 8.8 um of M2, 3.4 um of M3 and 0.2
  um of M4), and every worked change taps a released net at one of its
  existing pins. The new wires therefore need V1, M2, V2 and M3. Around the
  control set the routing fills 8.2% of the M2 and 22.6% of the M3 tracks,
  and at the spine's east end 25.0% and 35.6%, so none of the worked changes
  needs M4 or above. No layer below V1 changes, and no cell is added, moved
  or removed.
* Distance. The largest distance to a full set is 23.59 um in the tile and
  24.96 um at the top (2.1 spare check reports). The tile grid leaves at
  most 23.7 um, as section 13.3 states.
* Derivations. NAND2x1 (RVT, SS, input at 20 ps) rises in 53.1 ps into 5.76
  fF and 90.0 ps into 11.52 fF, which gives the 6.4 ps per fF of section
  13.3 (its fall gives 4.4). With the router's signal wire estimate this
  gives 1.11 D + 0.0028 D^2 ps and 59 ps for two wires of 25 um. Three gates
  of the ABORTED set path took 62.6 ps at SS against the 105 ps allowed, and
  three gates on its clear path 24.0 ps at FF against about 30 ps. A set
  holds 3.106 um2 of cells and the control set 3.835 um2.
* Area. The tile's 200 spare cells take 24.85 um2, 0.55% of its core of
  4,477.5 um2. The top's 427 take 53.5 um2, of which 10.0 um2 lie in the
  west fence (1.31% of 769.7 um2), 12.4 um2 in the east fence (0.54% of
  2,315.3 um2) and 31.1 um2 in the spine channel. With cells and taps over
  the fence area, the west fence holds 60.18% and the east fence 72.68%,
  against 58.75% and 75.14% in release 2.0 (final DEF of each).
* Power. In the 2.1 tile's sign-off power, the 16 spare flip-flops take 19.3
  uW at their clock pins and the 184 spare gates 0.02 uW of leakage, 0.26%
  of the tile's 7.565 mW. At the same 1.21 uW each, the top's 36 spare
  flip-flops would take about 43 uW, 1.0% of release 2.0's own 4.352 mW
  (estimate, since the 2.1 top has no power figure yet).

The findings were answered before the release build as listed below.

====  ==================================================================  ===================================
No.   Action                                                              Covered by
====  ==================================================================  ===================================
52    Section 13.3 states that the 170 ps allowance holds for the         not covered (a documented limit,
      control, flush and register slave paths only, and that the tile's   also in the integration notes,
      band and write flags and outputs take no metal-only change without  section 11)
      a margin. The sign-off times any ECO in full.
53    Synthesis opens the constraints folder to the release 2.1 mode      synthesis summary of every level;
      files, and its summary fails on a constraint line that it could     2.1 tile sign-off ``goals`` (5.90
      not run. The rebuilt 2.1 tile has 290 clock gates and reads 5.90    mW)
      mW, and both 2.1 synthesized netlists have their clocks.
54    Section 13.3 names the slew at the changed pin as left out of the   ECO sign-off ``slack`` in every
      model.                                                              mode and corner
55    Section 13.5 gives the window of both register cells. SDFHx1's      ``make check-gates`` slew at SS, TT
      grows by 3.2 ps to 80 ps (the larger setup plus the larger hold),   and FF; sign-off ``clocks``
      DFFHQNx1's by 9.9 ps, and the target stands.
56    Section 13.1 lists the XNOR2x1, and section 14 the 13 cells of the  ECO script log (spares used)
      mapping as built. No hold buffer was needed.
57    The chain test is removed. A spare on a chain shows as an input     ``make check-spares-fault`` (loaded
      off its tie net or a loaded output, and the fault check plants a    spare output)
      loaded spare output.
58    Section 13.3 states that the spine sets leave no margin.            ``make check-spares``
59    Section 13.4 states that a register added in a gated group needs    not covered
      the hold select and its delay.
====  ==================================================================  ===================================
