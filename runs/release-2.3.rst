.. ============================================================================
.. release-2.3.rst    Release 2.3: RAIL_LOST fix and restored checks
.. ============================================================================

=====================================
release-2.3: Release 2.3
=====================================

Release 2.3 is release 2.1 with the ABORTED and RAIL_LOST patches in the
top's sources, synthesized and laid out anew at both levels in
``build/r23`` (Pitcairn-SSR Specification, section 15). It replaces the
release 2.2 ECO top. The same run restores three own checks to their
targets: the SLVT share of the delivered tile, the clock transition in every
mode on the database under sign-off, and the starting utilization.

1 RAIL_LOST at the Last Core Reset Edge
=======================================

``pgood_prev_q``, the previous value against which the rail fall detector
finds a fall, was loaded with 0 in core reset. A ``pgood`` fall at R4, the
fourth clk_core edge after core_rst_n rises and the last at which the core
logic takes its reset, was then compared with that 0 at R5 and never set
RAIL_LOST, and the tiles left reset without software being told. The patch
``eco/rail_lost/rail_lost_rtl.patch`` takes the reset off that register,
so that it follows ``pgood`` as the synchronizer stages do. No other edge
detector of the delivered RTL takes the reset of the logic it serves (the
normalizer's input compare and the clk_cfg phase marker were read).

The bench patch adds ``+test=rail_reset`` (verification plan, section 11).
On the release 2.2 RTL it fails at its first check:

.. code-block:: text

   BENCH FAIL cycle 42 (41000): STATUS.RAIL_LOST 0 after edge R5, expected 1 (pgood falls at R4, STATUS 00000018)
   CHECK PASS rail-bench-2.2: +test=rail_reset fails on the RAIL_LOST read without the RTL fix

The bench's own prediction of RAIL_LOST counted a fall inside the reset as
a loss, so the patch corrects it too. The model has no RAIL_LOST logic.
On the patched copy the 12 earlier runs and ``rail_reset`` pass, the 19
ABORTED mutants are caught, and ``rail_reset`` passes with seeds 1 to 7.
Its build and run in Verilator were tried once, outside make.

2 Restored Checks on Release 2.1
================================

Run on the release 2.1 layouts of ``build/spares``, the restored checks
give the figures below. The floorplan check now fails both levels of
release 2.1, as it fails releases 2.0 and 2.2, which share those netlists.

==================================  ================  ==============
Check                               Release 2.1       Target
==================================  ================  ==============
Tile utilization at the floorplan   58.3% (fails)     58%
East block of the top               54.9% (fails)     54%
West block of the top               32.5%             54%
SLVT, final tile netlist            13.9%             32%
SLVT, synthesized tile netlist      17.3%             (was counted)
Clock slew, tile, 3 modes, SS       78.9 ps           80 ps
Clock slew, top, 5 modes, SS        70.8 ps           80 ps
test_clk, port to root muxes, SS    16.3 ps           80 ps
==================================  ================  ==============

check-gates-fault fails on its four bad inputs (a 40 ps limit in shift,
func_on without clk_cfg, a tile without parasitics, and the release 2.0
func mode file without a clock path limit), each with its own message.

3 Synthesis and Layout Trials
=============================

The default search of synthesis left the tile at 58.3% and the 2.3 top's
east block at 54.2% at the floorplan. The best of four builds at high
effort brought the tile to 57.1% and the east block under its target
(53.5% on the release 2.1 sources), but the first 2.3 top then missed setup
by 45.5 ps at SS after routing, on the normalizer's reciprocal:

.. code-block:: text

   Startpoint: u_normalizer.u_recip.fraction_q[5]$_DFF_P_
   Endpoint:   u_normalizer.u_recip.delta_q[8]$_DFF_P_
   -45.47   slack (VIOLATED)

The estimate of synthesis had called that netlist's clock met with 1 ps to
spare; the default build, whose estimate read 5 ps, placed at +36.3 ps. So
the estimate does not hold the reciprocal's wires, and the fix is a
synthesis target under the period (``set_layout_estimate`` aim). The trials
below were judged after global placement (GP), and the last two through
detailed routing. Each change of the tile's views gives the search another
top netlist, so the aim was chosen again on each new tile.

=======================  ==========  ===========  ========  =====================
Top synthesis            Tile        East block   GP WNS    Routed
=======================  ==========  ===========  ========  =====================
default                  first 2.3   54.2% over   +36.3     not run
high, 4 tries            first 2.3   passed       -57.8     -45.5 ps at SS
max                      first 2.3   53.3%        -42.7     not run
max, 4 tries             first 2.3   53.3%        -46.8     not run
high, 4 tries, derate    first 2.3   53.3%        -57.8     not run (same netlist)
high, 4 tries, aim 0.97  first 2.3   53.4%        +98.6     not run
high, 4 tries, aim 0.95  first 2.3   53.9%        +90.0     not run
aim 0.97                 second      53.5%        -30.9     clean, +6.2 ps (flow)
aim 0.96                 second      53.7%        -38.7     not run
aim 0.95                 second      53.9%        +75.8     clean, +13.3 ps (flow)
aim 0.94                 second      53.8%        +119.5    1,156 violations
aim 0.96                 final       53.9%        +24.1     clean, +61.2 ps (GR)
aim 0.95                 final       54.0% over   +31.9     not run
aim 0.94                 final       53.8%        +89.0     clean, +10.3 ps (GR)
aim 0.93                 final       54.1% over   +98.6     not run
=======================  ==========  ===========  ========  =====================

The aim 0.94 netlist on the second tile left the global route 134% full at
(379.6, 62.7) um, where the return enters the east block, and detailed
routing ended with 1,156 violations. The release takes aim 0.96.

The tile changed twice. The first 2.3 tile took 14 clock pins behind two
clock gates that drive their flip-flops directly to 80.5 ps at SS, over
the 80 ps target; the clock tree stage now raises such a gate's size while
its estimated slew is over 80 ps (three gates, worst pin 72.1 ps). The
second tile's sign-off then failed hold in the scan_enable mode:

.. code-block:: text

   fail hold/scan_enable/FF: -0.007892 ns (at least 0), scan_en to u_accum.near[7][12]$_SDFFE_PP1P_/SE; 2 of 8671 endpoints miss

The clock tree stage now repairs scan_en's hold against the start of its
scan_enable window, as the top's does, and the final tile's sign-off
passed whole. The release 2.1 layouts rebuilt byte for byte after both
changes, which act only under release 2.3's settings.

The first own checks on the routed top then failed flat timing in shift
and capture at FF, where the sign-off had passed hold by 8.7 ps:

.. code-block:: text

   flat shift FF setup 5572.1 ps hold -7.5 ps
   flat shift FF tns 0.0 ps and -98.1 ps, 0 and 29 of 50977 endpoints failing, 0 registers unclocked

The failing paths run from ``s_axil_*`` inputs to the control block's
write and read registers. In the test modes these inputs are timed from
the mean arrival of every register of test_clk. Flat timing counts the
tiles' registers in that mean, and its reference pin sits at 240.0 ps at FF
(``u_tile2/g_lane[0].u_lane.zx_high2[7]$_DFF_P_/CLK``) against the top's
274.8 ps, so its AXI4-Lite inputs start up to 35 ps earlier. The top's
test mode hold repair in the global route stage now takes a start 25 ps
earlier than the top's mean (``AXIL_HOLD_LEAD``), and the top was laid out
again from that stage.

With that repair the own checks then failed the spare check on the top:

.. code-block:: text

   FAIL  every cell within 25.0 um of a full set: 1 beyond, largest 25.15 um (u_clamp4.g_bit[55].u_and to set spine6)

Legalization had moved the spine sets' centres up to 1.8 um off their
sites (spine6 to 256.311, 57.872 against 256.944, 57.105), and the clamp
rows lie 25.0 um from a site at most. The detailed placement stage now
moves each set back to its site and holds it (``SPARE_CENTRE``). Moving
every set back, spine9 too, which legalization had pushed 4.8 um off,
failed global routing at 138% of capacity at (379.6, 50.2) um, at the tile
pins beside it. A set pushed more than 2 um off is therefore left where
legalization put it. The next layout routed clean, the largest distance
fell to 24.39 um (spine9 3.5 um off, spine0 to spine8 at most 0.13 um), and
flat hold at FF rose to +9.3 ps in every test mode and in func_on.

4 Build
=======

A fresh clone of ``7b11787``, with ``build/`` linked to an empty folder,
ran ``make layout-2.3`` and then ``make signoff``. The tile and top DEFs
and netlists equal those of the working build byte for byte:

.. code-block:: text

   69018affb1d8f9b4  build/r23/ssr_tile/final.def
   8bf2487332066cee  build/r23/ssr_top/final.def

The sign-off command gave the verdicts below.

.. code-block:: text

   SIGNOFF PASS ssr_tile_2_3: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssr_top_2_3: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` then ran every own check of release 2.3 on that build
and made the hand-off, and exited 0 after 72 minutes (12:36 to 13:48 by the
machine's clock). The checks and their main lines are listed below.

======================  ==================================================
Check                   Result
======================  ==================================================
X after reset, count,   pass; shift 36 chains, longest 821
accum, shift, iso       (5 isolation runs)
SLVT, final netlists    tile 16.0% of 19,017 cells, top 7.8% of 22,097
check-flat              +28.4 ps setup (func_on SS), +9.3 ps hold (func_on,
                        shift, capture, scan_enable at FF)
check-views             1.56 ps at SS, 0.65 ps at FF over 1,848 arcs
check-tile, -top        tile 57.1%, west 32.5%, east 53.9% at the floorplan
power-rows              u_tile3 highest at 5.960 mW
check-spares, -fault    largest 23.62 um (tile), 24.39 um (top); 3 of 3 bad
                        inputs fail
equiv-tile, -top        EQUIVALENT
check-gating-proof      every part as expected; the direct miter undecided
check-gates, -fault     tile 72.9 ps, top 72.8 ps at SS in every mode,
                        test_clk to the root muxes 16.6 ps; 4 of 4 bad
                        inputs fail
check-gate-mutants      38 of 42 caught, every survivor held open
ABORTED bench, mutants  12 of 12 runs, 19 of 19 mutants
rail-bench, -2.2        pass on 2.3, fails at the RAIL_LOST read on 2.2
check-capture, -fault   tile, top and top with tiles pass; every planted
                        fault fails as it must
handoff                 42 files with the manifest, both levels release 2.3
======================  ==================================================

``signoff run --release`` then gave SIGNOFF PASS on the tile of that build
with its own ``--out`` (28 checks). It was not run on the top.

CI (``.ci/run``, 15 steps) passed 15 of 15 on a fresh clone of
``7b11787`` with an empty HOME, in 21 minutes 18 seconds, beside the
sign-off of the clean build.

5 Before and After
==================

The table below lists the main figures of release 2.1 (run record
release-2.1) and of release 2.3, from the sign-off reports and the own
checks of the clean build.

==================================  ==================  ==================
Figure                              Release 2.1         Release 2.3
==================================  ==================  ==================
Tile synthesized cells              17,806              16,923
Tile utilization at the floorplan   58.3%               57.1%
Tile power                          5.900 mW            5.941 mW
Tile setup at SS / hold at FF       +30.3 / +5.2 ps     +21.7 / +9.6 ps
Tile SLVT, final netlist            13.9%               16.0%
Tile clock slew at SS               78.9 ps             72.9 ps
Top synthesized cells               13,811              13,450
East / west block at the floorplan  54.9% / 32.5%       53.9% / 32.5%
Top power with tiles / own          51.38 / 4.04 mW     51.80 / 4.12 mW
Top setup at SS / hold at FF        +44.1 / +10.2 ps    +41.1 / +10.2 ps
Top SLVT, final netlist             20.1%               7.8%
Flat setup / hold                   +24.5 / +7.9 ps     +28.4 / +9.3 ps
Largest distance to a spare set     24.99 um            24.39 um
IR, VDD / VDD_SPLAT / VSS           1.07 / 0.87 /       1.05 / 0.88 /
                                    1.31%               1.33%
STATUS.RAIL_LOST at R4 fall         not set             set at R5
==================================  ==================  ==================

6 Not Checked
=============

The stuck-at fault sample and the fault trace were not run on release 2.3.
The rail_reset run was built and run in Verilator once outside make; the
sign-off runs it there as an extra bench. The lane flags' ECO margin (687
endpoints under 170 ps in release 2.1) was not measured again. The release bars did not run on the top. The
release 2.0 and 2.1 targets were not run again; with the restored floorplan
check they stop at check-tile.
