.. ============================================================================
.. eco-scan.rst    Test mode ECO on the routed release 1.1 top
.. ============================================================================

=======================================
eco-scan: Test Mode ECO on the Top
=======================================

Release 1.1 left the two IDLE registers off every scan chain and the
``scan_en`` port net driving an SE pin directly (run record
scan-enable-timing). Both were changed by one ECO on the routed release 1.1
top (Pitcairn-SSR Specification, section 11.3). The RTL, the tile and every
script and constraint file of releases 1.0 and 1.1 stay as they were, so
make still rebuilds both releases before it applies this change.

1 Change
========

``flow/eco_scan.tcl`` runs in one router session on
``build/eco/ssr_top/final.odb``, timed in the scan_enable mode at SS and FF
with the release's extracted parasitics. It removes the fillers, replaces
each DFFHQNx1 IDLE register by a new SDFHx1 of RVT at its origin, buffers
the port, joins SE and SI, legalizes the new cells with every released cell
locked, and adds hold buffers where a pin falls short of 10 ps. The changed
nets are rerouted by incremental global and detailed routing, and the rows
are refilled. The script's log follows, shortened.

.. code-block:: text

   eco: worst scan_en hold before, -37.87 ps at u_normalizer.color_high[2][2]$_DFF_P_/SE
   eco: u_flush.open_q_scan/SE on net656, 2.08 um from its driver
   eco: u_flush.idle_q_scan/SE on net457, 1.16 um from its driver
   eco: stitched into chain 32, 1.62 um of added wire
   eco: u_flush.open_q_scan/SI on net7273
   eco: u_flush.tile_count\[21\]$_SDFFE_PP0P_/SI on eco_idle_open_n
   eco: u_flush.idle_q_scan/SI on _02524_
   eco: u_flush.tile_count\[5\]$_SDFFE_PP0P_/SI on eco_idle_idle_n
   eco: u_flush.open_q_scan in place of u_flush.open_q$_SDFF_PP0_, from (5.454, 46.170) to (4.482, 44.820)
   eco: u_flush.idle_q_scan in place of u_flush.idle_q$_SDFF_PP1_, from (3.834, 22.680) to (3.834, 22.680)
   eco: u_flush.open_q_scan/CLK on clknet_leaf_293__03828_, 6.13 um from its buffer
   eco: u_flush.idle_q_scan/CLK on clknet_leaf_293__03828_, 28.92 um from its buffer
   eco: eco_scan_hold_9785 ahead of 11 pins on net192, worst hold 4.43 ps
   eco: eco_scan_hold_9786 ahead of 1 pins on eco_scan_en_root_net9692, worst hold -25.41 ps
   eco: eco_scan_hold_9787 ahead of 1 pins on eco_scan_hold_net_9694, worst hold -10.94 ps
   eco: eco_scan_hold_9788 ahead of 1 pins on eco_scan_hold_net_9695, worst hold 0.91 ps
   eco: hold checked after extraction at 162 data pins of flops on changed nets
     cells added     7
     cells removed   2
     chain 32    819 flops,   817 before
     nets rerouted   16
     scan_en hold (ps)        -37.87      21.60
     antenna faults  0
     route DRC       0

The cheapest insertion put ``open_q_scan`` at the head of chain 32, ahead
of ``tile_count[21]``, and ``idle_q_scan`` ahead of ``tile_count[5]``
further down the same chain, 1.62 um of added wire in all. Chain 32 grows
from 817 to 819 flip-flops, so a shift through every chain now takes 819
cycles. Two added stages keep the chain's output polarity. The wider
``open_q_scan`` did not fit at its old origin and was legalized one row
down and 0.97 um west, into free sites of the west block. ``idle_q_scan`` kept its origin. Both
stay on the leaf that clocked them in release 1.1.

The scan flip-flops take new names (``u_flush.open_q_scan`` and
``u_flush.idle_q_scan``), so that the frozen check counts each as a removed
and an added cell rather than a moved one (design review, finding 34). The
equivalence proof reads a copy of the netlist in which they take the
synthesized names again, because the checker pairs registers by name. A
first proof on the netlist as written ended without an answer, with the two
registers unpaired, and the same proof on the copy proved the netlist equal
to the patched RTL with ``scan_en`` at 0 (``tools/README.rst``, section
6.4).

2 Sign-off
==========

The configuration ``ssr_top_scan`` includes the top's locked limits, every
mode of release 1.1 and the scan_enable mode, the tile of release 1.0 as a
macro, and the frozen table and goals of Pitcairn-SSR Specification,
section 11.3. Its first run, on this build with ``--record``, gave SIGNOFF
PASS with 30 checks passed. The frozen and goal items follow.

.. code-block:: text

   frozen ports pass 0 changes
   frozen pins pass 0 changes
   frozen pin_order pass 0 changes
   frozen outline pass 0 changes
   frozen placement pass 0 changes
   frozen clock_tree pass 0 changes
   frozen listed pass 0 frozen.except names that match no change
   goals cells_added pass 7 (at most 21)
   goals cells_removed pass 2 (at most 2)
   goals cells_moved pass 0 (at most 0)
   SIGNOFF PASS ssr_top_scan: 30 passed; not applicable: antenna, rebuilt, faults, record

The sign-off counts 17 rerouted nets against the 16 of the script's list.
The extra net is ``clknet_leaf_302__03828_``, another leaf of the clock
tree of the two new flip-flops, whose pins did not change. It was found by
``scripts/def_wire_diff.py``, which compares the shapes of every net in
``build/eco/ssr_top/final.def`` with those in
``build/eco_scan/ssr_top/final.def``. Seventeen nets differ: the 16 of the
list, five of them new, and this leaf. VDD differs only in its connections,
through the new cells and the fill, and is not counted. The sign-off's
report gives the figure alone, so that it counts the same 17 nets is
inferred from the equal total. The comparison stops with exit 2 on a DEF
that it cannot read (a truncated copy of the ECO's DEF gave "no END NETS").

.. code-block:: text

   nets before 23858, after 23863, rerouted 17
   clknet_leaf_302__03828_            wire only     NETS        not listed
       before  M2 0.711, M3 0.828, M4 9.075, M5 9.696 um, 175 shapes
       after   M2 0.711, M3 0.828, M4 9.075, M5 9.696 um, 176 shapes

The ECO script destroys the wire of ``clknet_leaf_293__03828_``, because
both new flip-flops connect to it. Its new route climbs M5 on the track at
x = 4.236 um to a via to M6 at y = 47.120 um, about 2 um north of
``open_q_scan``. Leaf 302 had a short M5 stub on the same track from a via
at y = 47.196 um, and the metal of the two vias would have stood 26 nm
apart, below the 40 nm end-to-end spacing of M5. The router's first pass
reported one M5 spacing violation, which fits this pair, and its second
pass none. The router moved the stub of leaf 302 by 0.096 um to
x = 4.140 um and joined it back with an M4 jog of 0.096 um at
y = 47.484 um, which also replaced an M4 patch. Leaf 302 keeps 9.075 um of
M4 and 9.696 um of M5 and gains one M4-M5 via. Its cells and sinks stay,
so the frozen clock_tree check finds no change.

The figures before and after the change are listed below, from the release
1.1 run record and this run.

=============================  ==============  ==============
Figure                         Release 1.1     Release 1.2
=============================  ==============  ==============
Setup at SS, every mode        +40.8 ps        +40.8 ps
Hold at FF, every mode         +9.8 ps         +9.8 ps
scan_en hold at FF (new mode)  -30.1 ps        +24.3 ps
Placed cells                   21,150          21,155
Registers                      2,548           2,548
Chain 32                       817             819
Cells on no chain (top)        10              8
Wire length                    205,866 um      205,881 um
Power (workload)               71.07 mW        71.07 mW
VSS drop                       1.740%          1.740%
=============================  ==============  ==============

The own checks on the ECO netlist passed (``make scan-checks``): the
X-after-reset and isolation runs, the shift simulation (36 chains, longest
819), the SLVT share (4.4%), flat timing in all five modes at SS and FF, and
the top's views against flat timing (largest difference 1.38 ps). The proof
of the ECO netlist against the patched RTL and the sign-off's own equiv and
rtl checks passed. The rtl check rests 307 of 8,986 compare points on random
cycles, one more than release 1.1.
