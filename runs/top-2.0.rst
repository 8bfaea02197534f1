.. ============================================================================
.. top-2.0.rst    Release 2.0 top: gates from the RTL patch, test nets
.. ============================================================================

=======================================
top-2.0: Release 2.0 Top
=======================================

The release 2.0 top is the RTL with the STATUS.IDLE patches and the gating
patch set ``gating/gating_rtl.patch`` (Pitcairn-SSR Specification, section
12), laid out anew in the frozen outline and floorplan of release 1.2. Its
layouts ran with ``make layout-2.0`` in ``build/gated`` on the working tree
of this session and were judged by the sign-off with ``--only`` and by the
project's isolation run. The release layout is that of commit ``d062ce3``
and of the clean build of run record release-2.0.

1 Gates
=======

Synthesis with clock gating found no enable at the top.

.. code-block:: text

   Note: [SEQ-011] module ssr_top: no clock gates: no enable can be taken

The normalizer, 1,307 of the top's 2,548 flip-flops and 3.5 mW of its 8.5
mW with its share of the tree (run record power-baseline), has no enable at
all. Its gate therefore comes from the patch set, as does the gate of the
surfel input's beat register.

2 Trials
========

The first layout met timing. Its electrical check failed on test_mode,
which now also reaches the normalizer gate next to its port at the east end.
The release 1.x timing repair had strung repeaters to the west end loads,
and here did not.

.. code-block:: text

   fail slew/func_on/SS: 13 pins over; worst u_cfg_reset_sync.u_select_inv/A 0.7866 ns (at most 0.32)

A full ``repair_design`` after the tree crowded the east end, and global
routing ended with overflow (GRT-0116, up to 268% near (373.9, 62.7) um).
The release repairs the test control nets, the chain inputs and any net
still over its limit alone after timing repair, with every other net held
(``REPAIR_TEST_CONTROLS``, release 2.0 only), and gives a port net that is
over its limit a buffer at its pin first, since repair does not cut a
port's own net. Repeaters go in at least every 60 um
(``test_control_max_wire``). A whole sign-off of that layout passed 28
checks, with the top's own power at 4.52 mW against 8.47 mW in release 1.2,
and failed only the levels check, because the tile's GDS had been streamed
again after its run, and the record, which had no row yet.

The project's isolation run ``loss_early`` then failed twice. With the first
patch the normalizer stayed unknown to the end of the run, because an
unknown tile output made the compare, and so the gate, unknown in
simulation. Running the gate while the clamps are engaged cleared that, and
left one error.

.. code-block:: text

   CHECK FAIL iso loss_early: 68 errors              (1,720 of 1,753 cells unknown to edge 40)
   CHECK FAIL edge 97: loss_early: TDATA unknown at edge 3 with TVALID 1

A busy flag of the flush sequencer's valid line keeps the gate open while a
flushed pixel is on its way, and all five isolation runs passed. Taken
straight from the sequencer at the west end, the flag's layout overflowed
where the spine enters the east block (145% near (372.8, 52.4) um), and
routing it with the overflow left 3,028 violations after detailed routing.
Registered at the normalizer, the layout routed clean.

The last trial missed hold in the scan_enable mode on two SE pins of the
normalizer's history, which the flow did not time, since scan_en has no
timing in the functional constraints.

.. code-block:: text

   fail hold/scan_enable/SS: -0.038203 ns (at least 0), scan_en to u_normalizer.moved_q[5]$_SDFF_PP1_/SE; 2 of 8755 endpoints miss

The release repairs that hold with scan_en's window starting at the mean
clock arrival, as in the scan_enable mode, and adds 11 hold buffers. The
sign-off's slack, parasitics and electrical checks then passed in every
mode and corner (setup +39.6 ps, hold +10.8 ps).

3 Release Layout
================

The figures of the release layout are those of run record release-2.0.
The table below lists the trials.

=====  ===============================================  ===================================
Trial  Change                                           Result
=====  ===============================================  ===================================
1      gates of the patch set                           test_mode slew 0.79 ns at 13 pins
2      full repair after the tree                       global route overflow (268%)
3      test nets alone, repeaters each 60 um            slew passes, loss_early 68 errors
4      gate open while the clamps are engaged           loss_early 1 error (TDATA at edge 3)
5      busy flag from the sequencer, unregistered       global route overflow (145%)
6      busy flag registered at the normalizer           routes clean, isolation passes
7      scan_en hold against its window                  slack passes in every mode
8      tile views without the joint-input term          worse on every figure; rejected
=====  ===============================================  ===================================

Trial 8 came after the release layout. The top's SS view differed from
flat timing by 5.81 ps on one arc, because the router's timer adds a
joint-input term that the sign-off timer lacks (Pitcairn-SSR Tools, section
6.5). With the term off for the views of both levels, the tile's views lost
up to 12.4 ps on setup and hold arcs, the top's synthesis read them, and
the top was laid out again from the same RTL. A clean build of commit
``de7a700`` gave SIGNOFF PASS on the tile, and on the top every check but
the record passed. The top's figures against the release layout are
listed below.

==============================  ================  ================
Figure                          Release layout    Trial 8
==============================  ================  ================
Synthesized cells               13,751            13,751
Instances in the netlist        23,857            24,990
Hold buffers                    1,446             2,327
Cell area (um2)                 2,954.2           3,035.6
Wire length (um)                208,762           216,030
Setup slack at SS               +39.6 ps          +12.7 ps
Hold slack at FF                +10.8 ps          +3.5 ps
Own power                       4.352 mW          4.842 mW
Power with the tiles            51.85 mW          52.34 mW
==============================  ================  ================

The record check failed on cell area, wire length, setup slack and own
power, which lay beyond its 2% from the release figures. Why the less
pessimistic views gave 881 more hold buffers was not traced. The tile's
views therefore keep the term, with which the release layout was made, and
only the top's hand-off views are written without it (commit ``d6ed4a1``).
The layout is then the release layout again, byte for byte.

4 Not Checked
=============

The trials were judged by ``--only`` runs and the isolation check, not by
whole sign-offs. Trial 2's congestion was read from the global route alone.
The registered busy flag was not tried unregistered with another placement.
