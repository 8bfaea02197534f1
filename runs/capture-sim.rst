.. ============================================================================
.. capture-sim.rst    Scan capture simulated through every chain
.. ============================================================================

==========================================
capture-sim: Scan Capture, Netlist Runs
==========================================

1 Check
=======

The capture simulation loads every chain of a final netlist at test_clk,
applies one capture pulse with ``scan_en`` at 0, and unloads the result
while the next pattern loads. The expected response is computed without
the serial path. ``scripts/scan_capture.py`` reads the netlist and the
``function`` of every cell in the kit's Liberty, and evaluates the whole
netlist in three values, bit-parallel over the patterns, from the loaded
state and the functional inputs. It evaluates once with test_clk low and
once with it high, so each flip-flop takes a new state only where its own
clock pin rises through the clock tree, the root muxes and the clock gate.
Storage off the chains starts unknown. The simulator then runs the kit's
cell models untimed (four states, from an unknown start) and does the
serial part, comparing every unload bit and every strobed output with the
evaluator's files.

The chain order is traced in the netlist from each ``scan_in`` bit to its
``scan_out`` bit, through every cell that passes the bit on with test_mode
at 1 and ``scan_en`` at 1 (buffers, inverters, the tile ports and the clamp
gates). Each traced length must equal the stitch report, and every chain
flip-flop must see a rising test_clk edge in shift with SE at 1.

The patterns are an all-zero load, an all-one load and 32 random loads
(seed 1). Every fourth random pattern has two capture pulses, so 8 of the
34 have two. The functional inputs take random values before the first
pulse and hold them, except that the tile's ``rst_n`` is 0 with a
probability of one quarter. Outputs are strobed 1 ns before each capture
edge. At the top, test_clk drives both root muxes, clk_core and clk_cfg are
0, both resets are 1, and ``test_mode`` rises at 2 ns with every clock low.
The test mode rule checker (``tests/ssr_test_mode_check.sv``) is bound into
both top runs.

The three configurations are listed below.

=========  ===========================================  ======  ========
Name       Netlists                                     Chains  Shift
                                                                cycles
=========  ===========================================  ======  ========
tile       tile, release 1.0                            4       675
top        top, release 1.2, with tile stand-ins        4       819
full       top, release 1.2, with eight tile netlists   36      819
=========  ===========================================  ======  ========

In the top run each tile is a stand-in module whose outputs (``out_pixel``
and ``scan_out``) are random inputs of the patterns and whose inputs are
strobed as outputs. Chains 0 to 31 then end at the stand-ins, so their
ports are random inputs and strobed outputs as well.

The evaluator also fails when a chain flip-flop takes no rising edge in a
capture pulse of some pattern, or when fewer than half of the chain
flip-flops change. Both guard the capture clocking, which the evaluator
reads from the same netlist as the simulator (design review, finding 37).

2 Results
=========

The runs were made with ``make check-capture`` and ``make
check-capture-fault`` on the release 1.2 top in ``build/eco_scan/ssr_top``
and the release 1.0 tile. The simulator ran with 4 threads, the evaluator in
one process. A flip-flop counts as changed when its captured value differs
from its load in at least one pattern.

==========  =========  ================  =============  ==========  ================
Run         Top        Flip-flops        Chain bits     Output      Changed
            netlist    on chains         compared       bits
                                                        compared
==========  =========  ================  =============  ==========  ================
tile        n/a        2,697             91,698         6,552       2,697
top         1.2        2,540             86,360         57,666      2,484
full        1.2        24,116            819,944        7,266       24,070
==========  =========  ================  =============  ==========  ================

Each run passed, with no wrong and no unknown bit, for example:

.. code-block:: text

   note capture: 36 chains traced (24116 flops), 0 scan ports end at black boxes
   note capture: 8 storage cells off the chains, 0 of them listed as uncontrolled
   FIGURE capture 24070 of 24116 chain flops capture a value unlike their load
   FIGURE capture 34 patterns, 819944 chain bits and 7266 output bits compared, 0 wrong, 0 unknown
   CHECK PASS capture: 34 patterns through 36 chains, 819944 chain bits and 7266 output bits

The release 1.2 top has eight storage cells off the chains, those of the two
reset synchronizers, and none is listed as uncontrolled, so an unknown from
them, for example through a broken test bypass, fails the check. Both IDLE
registers are traced on chain 32, which has 819 flip-flops. The 56 top
flip-flops that never change include bits of ``u_flush.tile_count``,
``u_control.band``, ``u_input.band_in_use`` and ``u_control.iso``. They load
only on an AXI4-Lite write to their address or on a carry of the tile
counter, which random inputs seldom give.

3 Failing Runs
==============

``make check-capture-fault`` runs the bench on changed netlists against the
expected files of the good netlist, and passes only when each run fails
with a line that names a pattern and a flip-flop. The stuck net is the one
at the D pin of the middle flip-flop of the first chain, tied to the
complement of its value in pattern 2 by a tie cell, with its driver left
open. The last run changes the select of the clk_cfg root mux from
``test_mode`` to ``scan_en``, which still shifts but gives chain 35 no
capture edge, and expects the evaluator to refuse it. The first failing
line of each run is given below.

=================  =================================  =====================================================
Run                Change                             First failing line
=================  =================================  =====================================================
tile_stuck         net ``_19189_`` tied to 0          pattern 2 flop g_lane[1].u_lane.dxy2[23]$_DFF_P_
                                                      (chain 0 position 337) unloads 1, expected 0
tile_order         chain 0, positions 337 to 339      pattern 1 flop
                   reordered                          u_input.hold_form_c_high[25]$_SDFFE_PP0P_
                                                      (chain 0 position 338) unloads 0, expected 1
tile_no_capture    capture pulses left out            pattern 0 flop g_lane[1].u_lane.covered4$_DFF_P_
                                                      (chain 0 position 603) unloads 1, expected 0
top_stuck          net ``net4545`` (1.2) tied to 0    pattern 0 flop u_return_merge.spine_west_q[133]$_DFF_P_
                                                      (chain 32 position 409) unloads 0, expected 1
mux_select         clk_cfg root mux select on         flop u_control.band[0]$_SDFFE_PP0P_ sees no rising
                   ``scan_en``                        test clock edge in capture in pattern 0
=================  =================================  =====================================================

The target took about 22 s. A broken chain is also covered by the fault
sample of run record fault-sample, in which every sampled SI pin fault cut
a chain and was detected.

4 Release 1.1
=============

Before the ECO the same runs were made on the release 1.1 top, with
``u_flush.open_q`` and ``u_flush.idle_q`` listed as uncontrolled because
they were on no chain. Every run passed, and nothing was masked.

==========  =========  ================  =============  ==========  ================
Run         Top        Flip-flops        Chain bits     Output      Changed
            netlist    on chains         compared       bits
                                                        compared
==========  =========  ================  =============  ==========  ================
top         1.1        2,538             86,292         57,666      2,490
full        1.1        24,114            819,876        7,266       24,060
==========  =========  ================  =============  ==========  ================

5 Not Checked
=============

* Timing. The cell models run untimed, so the capture shows the function of
  the netlist and its clocking, not the margins, which the flat timing of
  run records capture-timing and scan-enable-timing covers.
* The netlist against the RTL. The evaluator and the simulator read the
  same netlist, so a logic fault that the netlist carries into both passes.
  Equivalence covers that.
* In release 1.2 the one clock gate was evaluated as its function, GCLK =
  CLK and (ENA or SE), and the pulse with test_mode at 0 is never run. From
  release 2.0 each gate's latch is modelled (section 6). No gate in these
  netlists has an enable that depends on a clock net, so the latch and the
  function cannot be told apart on them.
* Exit from test mode, and any capture clock other than test_clk. In the
  top run a tile clock stuck at 0 is not seen, because the stand-in's clock
  pin is strobed only while test_clk is low. The full run sees it.
* Patterns that reach the 48 registers above, the first unload of each run
  (the start state is unknown) and the unload cycles of the shorter chains
  after their last flip-flop.

The whole tile set takes 6 s, so the form for continuous integration
(``make check-capture-short``, 5.7 s) runs all 34 tile patterns.

6 Release 2.0
=============

Synthesis of release 2.0 turns the tile's register enables into 290 clock
gates, each ahead of 4 to 6 chain flip-flops, with SE on the tile's
``scan_en`` (Pitcairn-SSR Specification, section 12.4). In capture a gate
passes the pulse only where its enable is 1, so the release 1.2 evaluator
stopped at the first flip-flop that a closed gate held:

.. code-block:: text

   CHECK FAIL capture: flop g_lane[0].u_lane.dx1[0]$_SDFFE_PP0P_ sees no rising test clock edge in capture in pattern 1

The evaluator now reads each integrated clock gate from the kit's Liberty
(its clock, enable, test and output pins and its latch) and keeps the latch
between the evaluation with test_clk low and the one with test_clk high. A
flip-flop behind a gate that its enable closes must keep its clock still
and holds its value. One with no gate, or behind a gate whose SE is 1, must
take the edge. A run in which every gate is closed in every pulse fails.
The top's two gates take ``test_mode`` on SE and stay open.

The runs of ``make BUILD=build/gated RELEASE=2.0 check-capture`` on the
working build of commit ``d062ce3`` (the release 2.0 layouts, run record
release-2.0) gave 0 wrong and 0 unknown bits. Their figures are listed
below.

======  ========  ==========  ==========  ======  =========================
Run     Chain     Chain bits  Output      Gates   Gated flop-pulses held
        flops     compared    bits                by a closed gate
======  ========  ==========  ==========  ======  =========================
tile    2,697     91,698      6,552       290     29,364 of 70,308 (41.8%)
top     2,547     86,598      57,666      2       0 of 62,328
full    24,123    820,182     7,266       2,323   207,162 of 968,520 (21.4%)
======  ========  ==========  ==========  ======  =========================

No tile gate is closed in every pulse. An evaluator with every gate forced
open, tried once on a copy, gave expected files that the simulator
contradicted in 8,557 of the tile's 91,698 chain bits, so the held values
are compared. The release 1.2 runs give the same expected files as before
the change.

Two failing runs are added for release 2.0 and must fail.

=============  ======================================  ==================================================
Run            Change                                  First failing line
=============  ======================================  ==================================================
tile_gate_se   SE of ``clockgate$_265`` tied to 0      pattern 0 flop g_lane[0].u_lane.zx_low2[0]$_DFF_P_
                                                       (chain 0 position 359) unloads 0, expected 1
gates_closed   every tile gate enable tied to 0        all 290 clock gates are closed in every capture
                                                       pulse
=============  ======================================  ==================================================

The lines above are from the trial netlists of the same tile. A gate stuck
closed that the good netlist also leaves closed in every pattern, and clock
gate timing, are not checked here.

