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

The runs of the main bench are listed below. Together they simulate in
about 1 s of CPU.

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

The sign-off configuration of each level adds one extra bench, which counts
for coverage and mutants but not at a release. It is the main bench with a
boundary file, run once as ``+test=boundary``, and it simulates in about
0.2 s. The boundary file binds a driver into every clamp gate and a watcher
into every return merge gate. It binds by cell type because the mutant runs
simulate a flattened model of the top in which the kit cells are the only
tile boundary objects that keep their names.

The boundary run powers the tiles down twice. The first time the rail drops
behind CTRL.ISO, and the second time ``rail_pgood`` falls in a flush with ISO
at 0. While the rail is modelled off, every one of the 1,280 tile output pins
takes a new random value in each cycle, which is how a two-state simulator
stands in for a switched-off domain. The drive starts when the bench samples
``rail_pgood`` low (behind ISO) or 6 cycles after the fall (rail lost), and it
ends after the edge at which the tile reset pin rises, two edges before the
clamps open. Over that window the bench requires the following:

* every return merge gate output is 0, so no top register takes a tile value,
* ``scan_out`` is 0,
* TDATA is 0 from 10 edges after the drive starts until 10 edges after it
  ends, because a clamped pixel and its normalization are zero,
* every other output behaves as in the main bench, and after each power-up a
  screen tile is rendered and checked against the model.

The run fails before any traffic if fewer than 1,280 pins or no merge gates
are bound. Ending the drive two edges later makes it fail on the design.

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
                   traffic: no unknown at any top flip-flop or output.
                   Rail loss mid-flush with ISO at 0 (loss_late, tiles
                   unknown 6 cycles after the fall): no unknown. Tiles
                   unknown at the fall (loss_early): unknown only in the
                   return and normalizer data, in TDATA while TVALID is 0
                   and in ``scan_out``, and every port known by edge 15
check-shift        a pattern shifted through each of the 36 chains, with the
                   test mode checker in the top run
check-capture      34 loads shifted into every chain, one or two capture
                   pulses with random functional inputs, unload compared
                   with an evaluator of the netlist on the tile, the top
                   with tile stand-ins and the top with its tiles; no
                   unknown, and every chain flop clocked once a pulse
check-capture-     a stuck net on the tile and on the top, a reordered tile
fault              chain and a run without capture pulses must each fail
                   naming a pattern and a flop, and a clk_cfg root mux on
                   ``scan_en`` must fail the evaluator
check-test-mode-   the test mode checker passes a legal entry and fails a
rule               ``test_mode`` change with test_clk high and a reset low in
                   test mode
fault-sample       1,000 sampled stuck-at faults a level under the capture
                   patterns, outside CI (section 7)
fault-trace        the same 600 faults on the release 2.0 and 2.1 tiles,
                   chains loaded by position and by flop name, outside CI
                   (section 7)
check-fault-       fault-trace's common list takes a shared synthesized
common             gate and refuses a port buffer named alike in both lists
check-slvt         SLVT share of cells in the final netlist of each level, at
                   most 32%
check-place-tile   placed tile: no unconstrained endpoint, no SDC name that
                   matches nothing, no illegal macro, no open supply pin
check-tile, -top   utilization, pin sides, orientation, chains and layers
                   of the placed design against the floorplan, and the
                   floorplan stage's outline report against 58%, 54% and
                   12 um with the frozen die
check-count        TILE_COUNT preloaded below every carry on the RTL, and
                   the same bench failing on the bit 21 mutant (section 4.1)
check-accum        proof that the clear priority mutant of one color sum
                   changes no output (section 4.2)
power-rows         the tile's power and IR checks for every tile row, and
                   the top's tile power at least the highest row's
=================  ==========================================================

The rail loss runs count the unknown flip-flops of the top in four groups in
every cycle. A flip-flop is placed in a group by the start of its instance
name in the netlist, which keeps the RTL path of its register, as listed
below. The run fails if a flip-flop matches no group, if a group is empty, or
if the groups do not hold every flip-flop of the netlist.

==============================  ============================================  ======
Group                           Instance names starting with                  Cells
==============================  ============================================  ======
control                         ``u_control.``, ``u_core_reset_sync.``,       146
                                ``u_cfg_reset_sync.``,
                                ``u_flush.cmd_valid``,
                                ``u_flush.cmd_pixel[``,
                                ``u_flush.launch_count_q[``,
                                ``u_flush.tile_count[``
valid, TUSER and TLAST          ``u_flush.valid_line_q[``,                    57
                                ``u_flush.first_line_q[``,
                                ``u_flush.last_line_q[``,
                                ``u_pixel_output.m_axis_pix_tvalid``,
                                ``u_pixel_output.m_axis_pix_tuser``,
                                ``u_pixel_output.m_axis_pix_tlast``
return and normalizer data      ``u_return_merge.``, ``u_normalizer.``,       1,747
                                ``u_pixel_output.m_axis_pix_tdata[``
input and spine                 ``u_input.``, ``u_spine.``                    596
==============================  ============================================  ======

The run loss_early gave the results below, counted in clk_core edges after
the fall of ``rail_pgood``. The limit of 15 is the edge 13 seen with the
clamps engaging at edge 4, plus the 2 edges by which the 6 cycles of the
Pitcairn-SSR Interface Specification (section 3.3) exceed that.

==============================  ==========================  ===================
Group or port                   Unknown                     Edges
==============================  ==========================  ===================
control                         never
valid, TUSER and TLAST          never
return and normalizer data      up to 1,116 of 1,747        1 to 12
input and spine                 never
``m_axis_pix_tdata``            at 5 edges, TVALID 0        8 to 12
``scan_out[31:0]``              at 3 edges                  1 to 3
``scan_out[35:32]``             at 6 edges                  3 to 8
every other output              never
==============================  ==========================  ===================

The run prints ``FIGURE loss_unknown_cycles 5`` and ``FIGURE
loss_known_edge 13``. A third run, loss_limit, makes the tiles unknown 2
edges before the fall, so that the clamps engage 6 cycles after the tiles
fail, as the specification allows. It holds to the same rules, with TDATA
unknown at 7 edges (6 to 12) while TVALID is 0 and every port known from
edge 13. Each rail loss run was seen to fail once on a bad input.
loss_late failed with the tiles unknown from the fall, and loss_early failed
with the tiles unknown 8 edges before it, when TDATA was unknown while TVALID
was 1. Both failed on a groups file with one group removed and on one with a
flip-flop renamed out of every group, and the target failed when no probe
line of the netlist was parsed.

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

The last whole sign-off runs left three survivors, two at the top and one in
the tile. Each is answered as listed below. The figures come from the runs
``signoff run ... --only bench,mutants`` of both levels after the extra bench
was added.

==============================================  ============================================
Mutant                                          Answer
==============================================  ============================================
top 4, u_clamp6 bit 23 stuck open, and top 90,  caught by the boundary run: a driven tile
u_clamp7 enable forced open                     pin reaches a return merge gate, TDATA
                                                (``W`` bit 7 of row 6) and, for u_clamp7,
                                                ``scan_out[31:28]``
top 99, TILE_COUNT bit 21 lost in its           caught by check-count on the RTL, still a
increment                                       survivor of the sign-off mutant runs
tile 98, reset and clear of csum[0][0] losing   proved to change no output of the top by
to an update at the same edge                   check-accum
==============================================  ============================================

With the extra bench the top mutant scores are 100% over all modules and 95%
in control logic (96.7% and 90% by the main bench alone). The tile scores
stay at 100% and 95%, and the sign-off command still counts tile 98 as a
survivor, because its prover leaves the tile pins free and a reset of one
edge then shows the mutant.

4.1 TILE_COUNT
--------------

A carry into bit 21 needs 2^21 flushes, about 134 M cycles, which no bench run
can afford. check-count preloads the counter through the RTL hierarchy to
2^k - 2 for every k from 1 to 32, sends three empty screen tiles across the
carry and reads TILE_COUNT after each flush, so every bit is seen to carry in
and the counter to wrap to 0. The same bench is then run on a copy of the RTL
to which ``tests/cases/tile_count_bit21.patch`` applies the mutant, and the
target passes only if that run fails at the carry into bit 21. The sign-off
mutant runs cannot count this test, because their model of the top is
flattened and keeps no name for the counter's flip-flops.

4.2 Clear Priority of a Color Sum
---------------------------------

The mutant keeps the reset and clear write of the red sum of pixel 0 but lets
an update at the same edge win over it. A clear and an update of one pixel
never meet at one edge in any tile, because the command and the geometry beat
behind them would both have sat in the tile input register six cycles
earlier. A reset edge can meet an update, but the update valid is then reset,
so the next reset edge clears both sums, and the read-back register gives 0
throughout the reset. The mutant therefore changes an output only when the
tile reset pin is low for a single edge. The top holds the tile reset for at
least 8 enabled edges, which an assertion in the control block checks.

check-accum proves this with SBY on the tile RTL (``tests/ssr_accum_proof.sv``
and ``tests/ssr_accum_check.v``). The harness drives the tile reset pin low
whenever a free input is low in the current or the previous cycle, so every
reset of two edges or more is covered and nothing shorter. A shadow register
follows the mutant's sum, and the properties are that it equals the design's
sum except in the cycle after a reset edge that met an update, and that a
read of pixel 0 sees equal sums. The lane results (coverage, weight, depth and
terms) are cut to free values, so the proof holds for every value that a lane
can give, and the design starts from zeros as in the sign-off prover. The
induction runs on abc pdr, and a cover task reaches the edge at which the two
sums differ in 9 steps. Without the reset stretcher the proof fails with a
counterexample. The acceptance rule is not needed for this mutant.

5 Known Gaps
============

The bench does not run test_mode with capture, and never toggles test_clk.
Shift is covered by check-shift and capture by check-capture, both on the
final netlists only. The test mode checker sits in the shift and capture
benches, which are the only ones that set ``test_mode`` to 1. The boundary run models unknown
tile outputs with random values in two states, and check-iso remains the
four-state evidence on the final netlist. After a rail loss with ISO at 0 the
boundary run drives the tile pins only from 6 cycles after the fall. The
cycles before that are checked in four states by the loss_early run of
check-iso, in which every tile output is unknown from the fall. In that run
the synchronizer never goes metastable, so the clamps engage at edge 4. An
engagement 6 cycles after the tiles fail is simulated by loss_limit, which
moves the failure earlier instead of delaying the synchronizer.
The run also drops the rail at one phase, at a falling clk_core edge, in one
flush. The boundary run and check-count do not count at a release, and the
sign-off mutant runs still report the TILE_COUNT carry mutant as a survivor.
The RAIL_LOST set and a software
clear in exactly one cycle are covered by one sweep of eight offsets. The
model was written from the same reading of the specification as the bench,
and its independent evidence is the exponential table against its formula
and one pixel worked by hand. Only L = 2 and S = 1 are run, because the
bench takes no parameter. The latency figures of check-iso are measured on
tile row 0 with one surfel.

6 STATUS.IDLE
=============

Release 1.1 adds STATUS.IDLE (Interface Specification, section 7.1). The
model and bench changes are patches applied with the RTL patch to a copy of
the sources, and were written from the specification, not from the RTL
patch. The model predicts IDLE after every edge from the core resets, rail
losses, ISO writes, clamp openings and processed beats that it is told of,
and discarded beats leave it unchanged. Every STATUS read of every run
compares bit 4 with the model, and also fails if CLAMPED = 1 is read with
IDLE = 0, or IDLE = 1 with CLAMPED = 0 while a flush's pixels are still in
flight.

The ECO configuration runs the nine runs of section 1 and the two runs
below. Together the eleven simulate in about 1.5 s.

==========  ==================================================================
Run         Content
==========  ==================================================================
idle        IDLE at the exact edges of section 7.1 after a first beat, through
            pass 1, the pass gap and pass 2, at the last pixel, for an empty
            screen tile and for screen tiles back to back; each reset alone
            and both, with a STATUS read in the first cycle that ARREADY
            allows after each; a binner that stops mid-tile
idle_power  CTRL.ISO written mid-tile, a rail loss mid-tile, beats discarded
            after the abort, and the power-down sequence of the integration
            notes: stop, poll IDLE, check the last pixel and TILE_COUNT, write
            ISO, drop ``rail_pgood``, then power up and render again
==========  ==================================================================

The workload run also reads STATUS around its first and last screen tiles,
outside the pass-2 power window, and checks the edge at which IDLE falls and
the edge at which it rises.

ARREADY is registered, so back-to-back reads are accepted every 6 clk_core
edges, and a read samples IDLE after an edge that is never a clk_cfg edge.
Each exact-edge case is therefore repeated at all 6 phases of the read stream
by shifting the first beat or the pin change, and a check fails unless both
the edge before a change and the edge of the change were read. A change that
lasts one cycle and starts on a clk_cfg edge cannot be seen by any read.

6.1 Mutants of the IDLE Logic
-----------------------------

``make check-eco-mutants`` applies each mutant below to a copy of the patched
RTL and runs the bench runs named with it. It first runs the unmutated copy,
which must pass, and fails unless every mutant is caught. It was seen to fail
on a mutant that changes only a comment, on one that does not compile, on a
patch that does not apply and on the release RTL as the unmutated copy.

=====================  ================================================  ==========
Mutant                 Change                                            Caught by
=====================  ================================================  ==========
clamp_not_forced       IDLE loaded with 1 in core reset only             idle_power
command_left_out       the flush command left out of IDLE                idle
idle_inverted          IDLE read inverted                                idle
idle_reset_zero        a clear loads IDLE with 0                         idle
last_stage_left_out    the last flag stage left out of IDLE              idle
open_never_cleared     an open screen tile stays open after its flush    idle
open_never_set         a processed surfel opens no screen tile           idle
status_bit_at_ctrl     IDLE also read at the CTRL address                registers
status_bit_from_clamp  STATUS bit 4 reads the clamp enable register      idle
surfel_left_out        the surfel of the last edge left out of IDLE      idle
=====================  ================================================  ==========

A mutant that clears the open screen tile one command late changes no
output and is not in the list. IDLE is already held at 0 by the command
valid register during the first command, and a clear of the flush sequencer
resets both registers, so the open flag's extra cycle is never seen.

6.2 ECO Netlist
---------------

The ECO netlist is proved equal to the synthesis of the patched RTL and to
the patched RTL by the sign-off's equiv and rtl checks of the ECO
configuration, and to the patched RTL by the flow's own equivalence run
(``make eco-equiv``). The X-after-reset, isolation and shift checks, the SLVT
share, flat timing in all four modes at SS and FF and the view check run on
the ECO netlist by ``make eco-checks``, in their own build folders. Their
results on the release build are in run record release-1.1, section 5.

7 Test Mode
===========

Release 1.2 adds the capture simulation, the test mode checker and a
sampled stuck-at coverage estimate (Pitcairn-SSR Specification, section
11.4). The capture simulation's expected response is computed by an
evaluator of the netlist from the kit's Liberty functions, and the
simulator does the shifting and the capture through the kit's cell models,
so the two read the cells from different sources. The evaluator reads the
clock paths from the same netlist as the simulator, which is why it also
requires one capture edge a pulse at every chain flip-flop.

``make fault-sample`` draws 1,000 stuck-at faults a level, uniformly over
the cell pins of the final netlist, ties each in a copy of the netlist and
runs the capture bench against the good netlist's expected files. A fault
whose run ends with an unknown at a compared bit, a time-out or a crash
counts as undetected. The figures are estimates from random patterns, with
their 95% Wilson intervals, and no target is set (run record
fault-sample). The top's faults run with tile stand-ins, so a tile clock
stuck at 0 is not seen there.

``make fault-trace`` runs the same 600 faults, which both final netlists
hold, on the release 2.0 and 2.1 tiles (cells that the layout flow made and
numbered are left out, since one such name can stand for other nets in two
layouts; ``make check-fault-common`` shows a shared synthesized gate taken
and a port buffer alone refused), once with the chains loaded by
chain position as above (pattern seeds 1 to 3) and once by flop name
(``--loads-by-name``, seeds 1 and 2), so that both tiles then load the same
state. Its compare lines count each tile's detected faults and those that
one tile detects alone; a compare of two runs over different faults fails.
It showed that the 2.1 tile's lower estimate comes from the draw of faults
and patterns (run record fault-sample, section 8).


8 Clock Gating
==============

Release 2.0 runs the locked bench and model, with their IDLE patches,
unchanged on its RTL and netlists, and adds the checks below for its clock
gates (Pitcairn-SSR Specification, section 12). Each runs in the release's
own folder with ``make BUILD=build/gated RELEASE=2.0 TARGET`` and is part of
``make signoff``.

==========================  ====================================================================
Target                      What it checks
==========================  ====================================================================
``check-gates``             each directly driven gate within 40 um of its flip-flops, the slew at
                            every pin that the clocks of each mode file reach (buffers, gates,
                            root muxes with the test_clk path, register and tile clock pins)
                            within the mode's limit in every mode at SS, TT and FF, on the
                            database under sign-off, and every flip-flop of a gated group on its
                            own gate, as synthesis grouped them
``check-gates-fault``       the slew check must fail a 40 ps limit, a mode without clk_cfg, a
                            database without parasitics and a mode file without a clock path
                            limit, each for its own reason
``check-gate-mutants``      gates held shut, held open and opened a cycle late in copies of the
                            netlists, run with the locked bench and a pulse check of the top's
                            gates; held-shut and late mutants must be caught
``check-gating-proof``      only the normalizer, the surfel input, the flush sequencer's busy
                            output and the top's connections changed; the beat gate proved equal
                            to release 1.2 by k-induction; the normalizer proved equal in three
                            parts (datapath, levels, loads; specification, section 12.7), each
                            also run on a bad copy that must fail; the normalizer's direct miter
                            run and printed as undecided where it does not decide
``check-capture``           the capture simulation with each gate's latch modelled, and two more
                            failing runs (a tile gate's SE tied low, every tile enable tied low)
==========================  ====================================================================

A gate held open changes the value of a register of the tile, because
synthesis removed its hold multiplexer, so the bench catches most of them.
The survivors are the gates of input registers that reload a value that
has not changed. At the top a held-open gate changes only power, and the
pulse check fails it. The normalizer's gate also stays open while a
flushed pixel is on its way, which hides a gate opened a cycle late from
the bench, so the pulse check requires a pulse at every edge at which a
register term of its enable is 1.

9 Spare Cells
=============

Release 2.1 adds spare cells to the base layers and changes no function.
Its bench runs and mutants are those of release 2.0. ``make check-spares``
holds both levels' final layouts to the plan of the specification's
section 13: the kinds and count of every set, every standard cell within
25 um of a full set, every spare input on its set's tie net, every spare
output unloaded and every spare flip-flop's clock pin on a clock net. A
spare flip-flop on a chain shows there as a tied input moved or a loaded
output. ``make check-spares-fault`` runs the check on a plan without set
r1c2, on a tile whose spare NAND input is moved off its tie net and on a
tile whose spare inverter drives a register's SI pin, and fails unless all
three fail. The sampled stuck-at figure lists faults on spare cells apart,
since no pattern can detect them.

10 STATUS.ABORTED
=================

Release 2.2 adds STATUS.ABORTED (Interface Specification, section 7.2). The
model and bench changes are patches of their own, written from the
specification, not from the RTL patch. The model sets ABORTED at the edge
that loads the clamp enable with 1 while its IDLE model was 0, clears it at
the first clk_core edge after a write of 1 to bit 5, lets a set win over a
clear, and clears it in core reset. Every STATUS read of every run compares
bit 5 with the model. The release adds one run, so the configuration of
release 2.2 has twelve, which simulate in about 9 s together.

========  ====================================================================
Run       Content
========  ====================================================================
aborted   an ISO write while IDLE is 1 (no set), and ISO landing one edge
          before and at the rise of IDLE; aborts by ISO, by RAIL_LOST and by
          the tiles leaving the ready state, each in pass 1, in pass 2 and in
          a flush, with the read on either side of the set edge; the clear at
          both read lags; a set and a clear at the same edge from 0 and from
          1; writes without strobe 0 or with bit 5 at 0, and one write that
          clears bits 2 and 5; reads of CTRL, BAND, TILE_COUNT and unmapped
          addresses with ABORTED at 1; core_rst_n alone in pass 2 and
          cfg_rst_n alone in pass 1, each followed by a read in the first
          cycle after it
========  ====================================================================

A rail loss with ISO at 0 sets RAIL_LOST and clears READY at the same edge,
so the READY cause is run as a rail that stays off, with RAIL_LOST cleared
while READY is still 0. On the release 2.1 RTL the aborted run fails, as do
power and idle_power, since those abort an open screen tile.

10.1 Mutants of the ABORTED Logic
---------------------------------

``make check-aborted-mutants`` applies each mutant to a copy of the patched
RTL and runs the aborted run, after the unmutated copy has passed. All 19
are caught: the set ignoring IDLE, dropped, without the ISO or the rail
term, or on any clamp rise; the clear ignored, winning over a set, taken
twice, one edge late, also taken on bit 2 or without strobe 0; a reset
value of 1, a reset that loses to a set and a clear by cfg_rst_n; bit 5
reading RAIL_LOST or CLAMPED, moved to bit 6, or also read at CTRL or
TILE_COUNT. ``make check-aborted-bench`` runs the twelve runs on the
patched RTL and prints each verdict.

11 RAIL_LOST at Core Reset Release
==================================

Release 2.3 records a ``pgood`` fall at the last edge at which the core
logic takes its reset (Interface Specification, section 3.3). The bench
patch adds the run below, written from the specification, and corrects the
bench's own prediction of RAIL_LOST, which counted a fall inside the reset
as a loss. The model has no RAIL_LOST logic and is unchanged. The
configuration of release 2.3 runs it as an extra bench beside the twelve
runs of its design file, which the design check allows at most.

==========  ==================================================================
Run         Content
==========  ==================================================================
rail_reset  core_rst_n held 4 clk_core cycles, with ``pgood`` falling at the
            third, fourth and fifth edge after its release (R3, R4, R5) in
            turn; STATUS read at the edge of the set and one edge before,
            and about ten cycles later; for R4 and R5 the tiles, clamps and
            TREADY held with a screen tile waiting for 80 cycles, then the
            clear and the screen tile's pixels; for R3 the recovery without
            software
==========  ==================================================================

``make check-rail-bench`` runs it on the release sources. ``make
check-rail-bench-2.2`` runs it on a copy with the RTL fix taken back, which
is the release 2.2 RTL, and passes only when the run fails at its RAIL_LOST
read; a time-out, a build error or another first error fails it.

