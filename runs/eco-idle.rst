.. ============================================================================
.. eco-idle.rst    STATUS.IDLE ECO on the routed release top
.. ============================================================================

====================================
eco-idle: STATUS.IDLE ECO on the Top
====================================

Release 1.0 gave software no way to know that the block had drained before
the power-down sequence wrote CTRL.ISO, so a screen tile still in its flush
was lost. STATUS.IDLE (Pitcairn-SSR Interface Specification, section 7.1) was
added as an ECO on the released top's routed database (Pitcairn-SSR
Specification, section 10). The tile, the released RTL, the layout scripts
and the constraints did not change, and make still rebuilds release 1.0 byte
for byte before it applies the ECO.

1 Change
========

``eco/idle_rtl.patch`` adds ``open_q`` and ``idle_q`` to the flush sequencer
and bit 4 to the STATUS read. ``flow/eco_idle.tcl`` makes the same change at
gate level in one router session on ``build/ssr_top/final.odb``. It finds the
released nets at register pins by instance name, adds 15 cells to the west
fence, places each at the free site nearest the pins that it joins after the
fillers are removed, and legalizes them with every released instance
locked. Both registers join ``clknet_leaf_293__03828_``, the nearest leaf of
the released flush and input registers (4.1 and 27.6 um from its buffer).
The 49 nets whose pins changed, 15 new and 34 released, were rerouted by
incremental global and detailed routing, and the rows were refilled. No hold
buffer was needed.

The router's summary follows.

.. code-block:: text

   eco: 48 clk_core leaves clock the flush and input registers
   eco: u_flush.open_q$_SDFF_PP0_/CLK on clknet_leaf_293__03828_, 4.05 um from its buffer
   eco: u_flush.idle_q$_SDFF_PP1_/CLK on clknet_leaf_293__03828_, 27.58 um from its buffer
   eco: 0 hold buffers
     cells added     15
     nets rerouted   49, 34 of them released
     route DRC       0

The new cells lie in the west block between y = 5 and 47 um, beside the
flush sequencer's flag line and the register slave. They are highlighted
below (M2 and above hidden).

.. image:: img/eco-idle-region.png
   :width: 150

The new endpoints' slacks after extraction, from the ECO script's own report,
are listed below in ps.

=====================  ========  ========  =======  =======
Endpoint (D pin)       Setup SS  Setup FF  Hold SS  Hold FF
=====================  ========  ========  =======  =======
u_flush.open_q         +612.9    +797.6    +102.4   +42.9
u_flush.idle_q         +587.3    +793.0    +153.8   +64.0
s_axil_rdata[4]        +447.7    +764.8    +104.5   +44.0
=====================  ========  ========  =======  =======

2 Sign-off
==========

The ECO configuration (``signoff/ssr_top_eco.toml``) includes the top's
locked limits and every mode, reads the tile's release 1.0 views, and
freezes ports, pin shapes, pin order, outline and placement against the
released DEF. Its first whole run gave SIGNOFF PASS (30 checks). Each frozen
item (ports, pins, pin_order, outline, placement) reported 0 changes, and the
goal items of the report follow.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        5 of 5 items passed
         bench_throughput_pct   100 (at least 100)
         die_area_um2           46289 (at most 46300)
         cells_added            15 (at most 24)
         cells_removed          0 (at most 0)
         cells_moved            0 (at most 0)
   SIGNOFF PASS ssr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The main figures of the top before and after the ECO are listed below, from
the release 1.0 run and the ECO configuration's run on the same tile.

================================  ==============  ==============
Figure                            Release 1.0     ECO
================================  ==============  ==============
Setup slack, SS, func_on          +41.02 ps       +40.85 ps
Setup slack, FF, func_on          +284.5 ps       +284.3 ps
Hold slack, FF, every mode        +9.763 ps       +9.764 ps
Hold slack, SS, every mode        +30.49 ps       +30.49 ps
Clock skew                        33.9 ps         33.9 ps
Port register skew                17.93 ps        17.94 ps
Static IR drop, VSS               1.7399%         1.7403%
Static IR drop, VDD, VDD_SPLAT    1.610%, 1.154%  1.610%, 1.154%
Power at the workload             71.068 mW       71.073 mW
Placed cells                      21,135          21,150
Cell area                         2,803.1 um2     2,805.1 um2
Die area                          46,289 um2      46,289 um2
Throughput                        100%            100%
DRC markers, judged and stock     0 and 124,946   0 and 125,855
Mutants, main bench alone         96.7% and 90%   96.7% and 90%
Mutants, with the boundary bench  100% and 95%    100% and 95%
Coverage, lines and branches      98.9%, 98.3%    99.0%, 98.3%
rtl compare points on random      307 of 8,980    306 of 8,986
================================  ==============  ==============

The worst setup path is still the TUSER decode into ``u_input.band_in_use``.
It lost 0.17 ps because the clear, which the new registers share, now drives
one more gate.

3 What Failed on the Way
========================

The first frozen start was the router's database, which the sign-off cannot
read (``incompatible database schema revision``), so the start is the
released DEF. A first script gave some new cells and nets the same names,
which the sign-off's netlist reader refuses, so new names are checked
against both kinds. A first tap of the clear at the clamp enable register's
D pin put a branch of about 150 um on it, so the script walks back to the
clear's first copy in the west fence. The X-after-reset and isolation benches
of the project read STATUS whole and sort every register into a group, so
their ECO runs take a patched copy (``eco/idle_checks.patch``).

4 Not Checked
=============

The two new registers are not on a scan chain, so the IDLE logic is not
tested by scan. The DRC deck runs on a sample of windows, as for the
release. Reads cannot sample IDLE at every clk_cfg edge (Pitcairn-SSR
Verification Plan, section 6).
