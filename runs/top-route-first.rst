.. ============================================================================
.. top-route-first.rst    First routed top and its sign-off
.. ============================================================================

===================================
top-route-first: Top Routed to GDS
===================================

The top netlist of commit ``909296d`` (broadcast copies chained west to east,
return joined after ``spine_west_q``, RAIL_LOST clear registered in clk_cfg),
with the reset bypass of ``ssr_reset_sync`` built from kit cells, was taken
from synthesis through the floorplan, grid, scan, placement, clock tree,
global and detailed routing, fill, the hand-off views and the GDS merge with
the signed-off tile, and then signed off in full. The tile was
used as built, by its LEF, its Liberty at SS, TT and FF, and its GDS. The
flow takes about 90 s to GDS on eight threads. The picture is
``runs/img/top-route-first.png``, and the IR maps of the three rails are
``runs/img/ir-VDD.png``, ``ir-VDD_SPLAT.png`` and ``ir-VSS.png``.

1 Flow
======

The clock tree is built from LVT buffers with a skew bound of 30 ps, and the
tiles' own latency from their SS Liberty (112 to 164 ps over the table of
input slews) is counted at their clock pins. clk_core then reaches its
registers at 296 to 423 ps, while the 89 registers of clk_cfg sat at about
150 ps. Eleven BUFx4 cells are put between the clk_cfg clock mux and its
tree root until the mean register arrivals at SS agree to within half a
buffer (399.8 ps for clk_core, 405.9 ps for clk_cfg), so the transfers
between the two domains and both sets of port budgets count from the same
point. Setup and hold are repaired with the SS and FF views loaded
together, after the tree and again on the global routes.

Detailed routing runs on M2 to M7, with M7 alone over the tiles. Fill takes
every row gap, and the finish stage writes ``final.odb``, ``final.def``,
``final.v`` and ``final.spef``. The GDS merges the routed DEF with the kit's
cells and ``build/ssr_tile/final.gds``. The LEF abstract and the Liberty
views at SS, TT and FF are each written in a session of their own, without
input drivers.

The figures by stage are listed below. Slacks are in ps in func_on, from the
flow's own sessions, with both corners loaded from the clock tree on.

=================  ========  ========  ========  ========  =====  ========  ==========
Stage              Setup SS  Setup FF  Hold SS   Hold FF   TNS    Overflow  Violations
=================  ========  ========  ========  ========  =====  ========  ==========
Global placement   +73.6     n/a       n/a       n/a       0      n/a       n/a
Detailed place     +46.7     n/a       n/a       n/a       0      n/a       n/a
Tree, unrepaired   +11.3     n/a       -68.6     n/a       n/a    n/a       n/a
Tree, repaired     +45.7     +299.2    +28.9     +10.0     0      n/a       n/a
Global route       +37.0     +283.7    +31.2     +10.3     0      0         n/a
Routed, extracted  +41.2     +286.7    +31.2     +10.5     0      0         0
=================  ========  ========  ========  ========  =====  ========  ==========

Placement is timed at SS with ideal clocks, and the unrepaired tree as the
worst over both corners. The first global route left 26,499 tracks of
overflow, which the extra rounds cleared, with the tightest area at the east
end of the spine (119% of what detailed routing can fill). The spine uses at
most 61.4% of its M4 and M6 tracks, at the channel between the two halves.
Repair added 1,114 buffers and 746 hold buffers at the tree, and 96
buffers and 422 hold buffers on the global routes. The worst hold paths at
sign-off all end on the scan inputs of neighbouring flops, which the repair
times at clk_core with scan_en free. After routing the west block is 58%
full, the east block 73% and the spine 17% (taps, clock and repair cells
included). Detailed routing ended with no violation, 205,694 um of wire and
203,559 vias.

2 Failures and Fixes
====================

The main figures against the last placement (run record
``top-place-spine``, before the spine change) are listed below.

=========================================  ==================  ==================
Item                                       top-place-spine     This run
=========================================  ==================  ==================
Placed setup WNS at SS                     -256 ps             +46.7 ps
Global route overflow after the tree       8,071               0
Spine M4 and M6 use, worst cut             72%                 61.4%
Clock arrival (ps), clk_core and clk_cfg   321-469, 155-160    mean 399.8, 405.9
Detailed route violations                  not run             0
Sign-off                                   not run             28 of 29 pass
=========================================  ==================  ==================

The first routed layout and its first sign-off runs failed in five places.

* The sign-off ``sdc`` check failed on every scan port in func_on and
  func_off, because no port entry gave a budget for them there. The
  configuration now lists the chain ports in the functional modes with the
  SDC's nominal 100 ps.
* Yosys refused the final netlist in ``structure``, ``crossings`` and
  ``power`` (``Cannot add cell \clamp_enable_half0 because a signal with the
  same name was already created``). The placement script named each clamp
  enable buffer and its net alike. The buffers are now named
  ``clamp_enable_*_buffer``.
* The GDS placed the four mirrored tiles 50.76 um too low, because the tile
  LEF was passed to KLayout by a relative path, which it reads from the
  DEF's folder, and each tile became a dummy macro of no size. The path is
  now absolute, and kit cells that the tile's GDS also holds are skipped.
* Repair on the global routes added 3,314 buffers on 2,669 nets into or over
  the tiles, to sharpen their edges against crosstalk, which no limit asks
  for, and 2,817 of the new cells stood in the spine. Slew and load are
  repaired at placement, so that stage now repairs timing alone, and it
  reports no slew or load violation.
* Static IR drop failed on VDD and VSS. In the first grid the spine had no
  M7, so its M8 straps never reached its M6, and its band held one M8 strap
  of each net. The blocks fed their ends from the spine's M8 over one M7
  strap pair each 5.4 um. The changes below were made in turn.

The IR figures of each grid are listed below, in % of 0.7 V against the
specification's 2.0% for the top.

=====================================  ======  =========  ======
Grid                                   VDD     VDD_SPLAT  VSS
=====================================  ======  =========  ======
First grid, tiles without power        5.15    0.00       3.18
Spine M7 and M8, tiles at 7.81 mW      2.27    1.17       2.33
Block M7 1.6 um wide                   n/a     n/a        n/a
Block M7 every 2.7 um                  1.88    1.17       2.15
Bump N9 on VSS                         2.07    1.15       1.93
Block M5 every 2.7 um                  1.67    1.15       1.73
=====================================  ======  =========  ======

The spine now has an M7 pair every 21.6 um and two M8 pairs in its band.
Block M7 straps 1.6 um wide were dropped, because detailed routing then
ended with 992 violations at the east end of the spine. Each grid change
also moves the placement, which is why VDD rose with the bump change.

The tile figure of 7.81 mW comes from the tile's own sign-off run. The VSS
hotspot, 15.1 mV at ``clkbuf_leaf_131__03828_`` (388.5, 59.4), lay 46 um
from the nearest VSS bump, because bump column 9 carried VDD_SPLAT, VDD and
VDD_SPLAT. Bump N9 was moved to VSS, which leaves the north row six
VDD_SPLAT bumps for four VSS bumps. Tile 7 had the lowest VDD_SPLAT drop of
the eight (3.8 mV), and it keeps one VDD_SPLAT bump. The last VDD hotspot
(14.5 mV at ``clkbuf_leaf_150__03828_``, 387.7, 54.8) stood among the clock
leaf buffers that crowd the east block's spine edge, up to 2.7 um along
their rails from an M5 strap.

3 Sign-off
==========

The last layout was signed off in full, with 28 checks passed and one
failed. The sign-off figures are listed below. Slacks are in ps from the
sign-off's own extraction, and TNS is 0 in every mode and corner.

==========================  =================================================
Item                        Result
==========================  =================================================
Setup slack, func_on        +41.0 at SS, +284.5 at FF
Setup slack, func_off       +41.0 at SS, +284.5 at FF
Setup slack, shift          +5,228.4 at SS, +5,614.9 at FF
Hold slack, every mode      +30.5 at SS, +9.8 at FF
Clock latency at SS         406 ps
Clock skew, port skew       33.9 ps, 17.9 ps
Clock slew at TT            32.4 ps, limit 60 ps
Static IR drop              VDD 1.61% (11.3 mV), VDD_SPLAT 1.15% (8.1 mV),
                            VSS 1.74% (12.2 mV), limit 2.0%
Power at workload           70.9 mW, of which the tiles 62.5 mW
Cells, cell area            21,135 placed, 2,803 um2 outside the tiles
SLVT share                  4.4% of 21,135 cells
Router, DRC, LVS            0 violations, 0 markers beyond stock ones, pass
==========================  =================================================

The one failure is in ``levels``::

    fail ssr_tile: build/so_tile/report.json says PASS, but changed since:
    rtl/ssr_reset_sync.sv

The tile's whole run records every RTL file of the design, and the reset
bypass changed after it. The tile itself is unchanged, and its run must be
repeated on the current RTL for the check to pass.

The layout before the bypass change failed ``crossings`` alone::

    fail reset/core_rst_n: core_rst_n to u_control.clamp_en: stage 1 of 2
    (u_control.clamp_en) must feed one flip-flop of its own clock and nothing
    else, and feeds scan_out[0], scan_out[10], scan_out[11] and 342 more

Synthesis had built the test bypass of ``u_core_reset_sync`` (``rst_n =
test_mode ? rst_async_n : final_q``) as one OA222 that also held the
consensus term of the inverted reset and the held value. With test_mode at
0 its output no longer depends on ``core_rst_n``, but the check reduces each
cell pin by pin and does not see that pins share a net, so the raw reset
appeared to reach every register that the synchronized reset clears. The
bypass built from kit cells (an inverter and two AO22) removed the term,
and ``crossings`` now passes.

4 Open Items
============

Flat timing across the top and the tiles, the shift simulation through the
routed chains and the isolation simulation on the final netlist were not
run here. The IR drop of VDD_SPLAT and VSS counts each tile at its 7.81 mW
at a single point, so it is an estimate, and the tile's own 0.35% comes on
top of the top's figure.
