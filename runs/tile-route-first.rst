.. ============================================================================
.. tile-route-first.rst    First routed tile and its sign-off
.. ============================================================================

=====================================
tile-route-first: Tile Routed to GDS
=====================================

The tile netlist with the registered reset (SPINE_STAGES = 1) was taken from
detailed placement through the clock tree, global and detailed routing, fill
and the hand-off views by ``make layout-tile``, and then signed off in full.
The whole flow takes about 90 s on four threads. The picture is
``runs/img/tile-route-first.png``.

The clock tree is built from LVT buffers (BUFx4 to BUFx12f, a BUFx16f root)
with a skew bound of 20 ps. After the tree the constraints are read again, so
the port delays count from the mean register arrival. Setup and hold are then
repaired with the SS and FF libraries loaded together, with 10 ps of margin
for each, and with scan_en left free so that the shift paths get hold
buffers. The same repair runs again on the global routes.

The figures by stage are listed below. Slacks are in ps and come from the
flow's own sessions, with both corners loaded from the clock tree on.

=================  ========  ========  ========  ========  ========  ==========  ======
Stage              Setup SS  Setup FF  Hold SS   Hold FF   TNS       Area (um2)  Util.
=================  ========  ========  ========  ========  ========  ==========  ======
Detailed place     -39.0     n/a       n/a       n/a       -357      2,885       64%
Tree, unrepaired   -48.3     n/a       -28.5     n/a       n/a       n/a         n/a
Tree, repaired     +3.2      +119.9    +25.3     +10.0     0         2,935       66%
Global route       +22.8     +123.8    +27.5     +10.0     0         2,939       66%
Routed, extracted  +26.9     +128.4    +26.1     +10.1     0         2,939       66%
=================  ========  ========  ========  ========  ========  ==========  ======

Detailed placement is timed at SS with ideal clocks. The unrepaired tree is
given as the worst over both corners.

Global routing started with 172 tracks of overflow on 131 gcell edges and
ended with none after three extra rounds. The tightest area is at 86% of what
detailed routing can fill. Detailed routing on M2 to M5 ended with no
violation, 83,750 um of wire and 189,025 vias. Hold repair added 254 buffers,
33 of them on scan shift paths.

The sign-off figures are listed below.

==========================  ===================================
Item                        Result
==========================  ===================================
Setup slack, func SS        +27.7 ps
Hold slack, func and shift  +10.1 ps at FF, +26.5 ps at SS
Clock latency at SS         120 ps
Clock skew, port skew       6.6 ps, 3.3 ps
Clock slew                  25 ps
Utilization                 65.6%
SLVT share                  14.4% of 19,278 placed cells
Power at workload           7.81 mW
Static IR drop              0.352% (2.47 mV), limit 0.4%
DRC, LVS, routing           pass, no marker beyond stock ones
==========================  ===================================

Two steps failed on the first try. Filler placement stopped with DPL-0050
because each threshold flavour has its own implant layer, so fillers of all
three flavours are now offered. The first GDS kept every unused library cell
as a top cell, so the stream script now prunes them and fails on any cell
without a layout.

The sign-off run failed in gatesim only, and its figures are recorded in
``runs/signoff.csv``.
Every gate-level test stops in the first clock cycle on the reset-length
assertion of ``ssr_control`` (``g_reset_length[1]``), for the synthesized
and the routed netlist alike. The simulation starts from a random state, and
the assertion reads ``$past`` of registers that hold random values before the
first reset. It is a fault of the check at the top, not of the tile layout,
and the RTL bench passes. Flat timing with the top, and the shift simulation
of the routed chains, were not run here.
