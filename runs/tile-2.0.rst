.. ============================================================================
.. tile-2.0.rst    Release 2.0 tile: gates from synthesis, direct drive
.. ============================================================================

=======================================
tile-2.0: Release 2.0 Tile
=======================================

The release 2.0 tile is the release 1.0 RTL synthesized with clock gating
(Pitcairn-SSR Specification, section 12). Synthesis turned the register
enables into 290 gates of ICGx1 for 1,674 of the tile's 2,697 flip-flops,
4 to 6 a gate, and kept no hold multiplexer. The first layout used the
stock tree, and three more decided the clock tree through the gates. All
ran with ``make layout-2.0`` in ``build/gated`` on the working tree of this
session, and each was judged by the sign-off's power and clocks checks with
``--only``. The final tile is that of commit ``d062ce3`` and of the clean
build of run record release-2.0.

1 Trials
========

The first layout built a tree below every gate. The tree builder counted
2,697 sinks behind the port and made 476 clock nets, with a BUFx16f root
buffer behind each of 244 gates. The tile took 6.237 mW, 0.2% under its
bound, and the clock group rose from 1.38 to 1.54 mW.

The second trial built the tree on the clock port's net alone
(``-clk_nets``), so that each gate drove its flip-flops directly. Its clock
slew failed the sign-off at TT, because some gates stood far from their
flip-flops (up to 54 um, median 5.7 um).

.. code-block:: text

   fail slew/func/TT: 96.851 ps (at most 60), u_accum.csum[5][2][1]$_SDFFE_PP0P_/CLK; 130 of 2697 pins over

The third trial moved each gate to the middle of its flip-flops and gave a
tree to the 42 gates whose flip-flops spanned more than 10 um. The slew
passed, but the port registers behind those trees arrived late.

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.067972 ns (at most 0.05), u_input.hold_dy[7]$_SDFFE_PP0P_/CLK at 0.233, mean 0.165; 8 of 298 port registers over

The fourth trial, which is the release, keeps every gate on direct drive
and makes the 42 spread ones ICGx3 (``cts_gate_direct_span`` 10 um,
``cts_gate_tree_span`` 40 um). The clocks check passed with 15 of 15
items, and the power check gave 5.918 mW.

The table below compares the trials. Clock cells are the buffers of the
clock group in the power report, without the gates.

=====  ==================================  ===========  ===========  ==========  ===========
Trial  Tree                                Clock cells  Power        Clock slew  Port skew
                                                        (mW)         TT (ps)     SS (ps)
=====  ==================================  ===========  ===========  ==========  ===========
1      stock, a tree below every gate      476          6.237        not run     not run
2      port net only, gates drive direct   not counted  not run      96.9 fail   not run
3      gates moved, trees on 42 spread     202          6.205        pass        68.0 fail
4      gates moved, 42 ICGx3, all direct   136          5.918        48.2        6.1
=====  ==================================  ===========  ===========  ==========  ===========

2 Sign-off
==========

The release configuration ``signoff/ssr_tile_gated.toml`` gave SIGNOFF PASS
with 27 checks when run with ``--record`` (``build/gated/so_tile``), which
wrote the tile's rows of ``runs/signoff.csv``. The run before it failed
only the record check, since no row existed.

.. code-block:: text

   SIGNOFF PASS ssr_tile_gated: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: power_mw=5.918 setup_slack_ns=0.031387 hold_slack_ns=0.009629 ir_drop_pct=0.2663 clock_slew_ps=48.2

The main figures against release 1.2 follow.

==================================  ==============  ==============
Figure                              Release 1.2     Release 2.0
==================================  ==============  ==============
Power at the workload               7.815 mW        5.918 mW
Setup at SS                         +27.7 ps        +31.4 ps
Hold at FF                          +10.1 ps        +9.6 ps
Static IR drop (VSS)                0.352%          0.266%
Synthesized cells                   17,740          17,806
Placed cells                        19,278          19,566
Cell area                           2,920.5 um2     2,949.4 um2
Utilization of the frozen core      57.9%           58.3%
Wire length                         83,750 um       81,593 um
Clock skew, latency                 6.6, 120.1 ps   18.7, 147.3 ps
Clock slew at TT                    25.1 ps         48.2 ps
Lines, branches covered             99.5%, 98.6%    99.5%, 98.6%
Mutants, control mutants            100%, 95%       100%, 95%
==================================  ==============  ==============

The gates' delay raises the mean clock latency from 120 to 147 ps, and the
repair added hold buffers where gated and free flip-flops meet (414 against
232 in release 1.2, counted on the fourth trial). The accumulator loop lost its multiplexer, and its
worst endpoint went from 58.3 ps to 64.8 ps of slack (design review,
finding 43 and the cases that held).

3 Outline
=========

The outline stays at 91.206 x 50.760 um (4,629.6 um2), as released. The
synthesized cells and taps fill 58.3% of the frozen core, which the
floorplan check records as measured. At the 58% of the outline rule, the
2.0 tile's 2,592.8 um2 of synthesized cells would size a core of 90.288 x
49.950 um, a die of 91.368 x 51.030 um (4,662.5 um2). That is input to a
later area job and was not built.

4 Not Checked
=============

The trials were judged with ``--only``, and only the fourth by a whole
sign-off. The spread limits of 10 and 40 um were set from the third trial's
failing gates and were not swept.
