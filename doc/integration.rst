.. ============================================================================
.. integration.rst    Pitcairn-SSR placement in the SoC
.. ============================================================================

==============================
Pitcairn-SSR Integration Notes
==============================

1 Design
========

Pitcairn-SSR is delivered as one hard block, ``ssr_top``, in ASAP7. It
contains eight copies of the hardened tile ``ssr_tile`` on the switched
supply VDD_SPLAT, and the logic of the top on the always-on supply VDD. VSS
is shared. Each tile output passes a clamp in the top, so the SoC sees only
always-on logic at the block pins. The block has no pads and no test
access port.

The figures below are those of the layouts signed off in run records
tile-signoff and top-signoff (SIGNOFF PASS at both levels), unless a section
names another run. Release 2.0 (run record release-2.0) keeps the outline,
pins, pin order, bumps, supplies, clocks, budgets and chains of release 1.2
and gates the clocks of the tile's enabled registers and of the top's
normalizer (Pitcairn-SSR Specification, section 12). It takes 51.85 mW at
the workload against 71.07 mW, with each tile at 5.94 mW. Section 10 gives
what changed in its views. Ports, registers and behaviour are specified in the
Pitcairn-SSR Interface Specification, and the floorplan and budgets are
derived in the Pitcairn-SSR Specification.

2 Outline and Tiles
===================

The top die is 405.300 x 114.210 um with its origin at (0, 0), and its core
is 404.220 x 113.130 um from (0.54, 0.54). The tile die is 91.206 x 50.76 um.
The tiles form two rows of four along a horizontal spine 11.61 um high, with
column channels of 4.03 um. The south row is placed unmirrored with its pin
edge facing the spine, and the north row is mirrored about the x axis.

The tile origins and orientations are listed below, as placed in
``build/ssr_top/final.def``. The origin is the lower left corner of the
placed tile.

========  ==========  ==========  ===================  ========
Instance  x (um)      y (um)      Orientation          Tile row
========  ==========  ==========  ===================  ========
u_tile0   7.344       0.540       N (R0)               0
u_tile1   7.344       62.910      FS (MX)              1
u_tile2   102.576     0.540       N (R0)               2
u_tile3   102.576     62.910      FS (MX)              3
u_tile4   197.808     0.540       N (R0)               4
u_tile5   197.808     62.910      FS (MX)              5
u_tile6   293.040     0.540       N (R0)               6
u_tile7   293.040     62.910      FS (MX)              7
========  ==========  ==========  ===================  ========

The routing layers are listed below.

===========  ==========================================================
Layers       Use
===========  ==========================================================
M1 to M5     tile signals, with the tile pins on M5 along its spine edge
M6           tile grid and tile supply pins
M2 to M7     top signals, M7 alone over the tiles
M8, M9       VDD, VDD_SPLAT and VSS of the top grid
===========  ==========================================================

The abstract of the top blocks M1 to M9 over the whole die, so the SoC routes
nothing across the block and reaches its supplies only from the bumps
above M9.

3 Pins
======

3.1 Signal Pins
---------------

The signal pins of the top are listed below by edge and interface. The table
was written by ``scripts/pin_table.py`` from ``build/ssr_top/final.def``,
and the 574 pins of ``ssr_top.lef`` have the same shapes. Positions run
along the edge, as y on the west and east edges and as x on the south and
north edges, and give the pin centres. A bus whose pins lie more than 10 um
apart is split into rows.

=====  ============  ===============================  ======  ====  ======  =========  =======
Edge   Interface     Ports                            Dir     Pins  Layers  From (um)  To (um)
=====  ============  ===============================  ======  ====  ======  =========  =======
west   surfel input  s_axis_surfel_tdata[255:182]     input   74    M4/M6   0.78       4.88
west   surfel input  s_axis_surfel_tuser[3:0]         input   4     M4      43.79      46.96
west   surfel input  s_axis_surfel_tvalid             input   1     M4      44.65      44.65
west   surfel input  s_axis_surfel_tdata[175:0]       input   176   M4/M6   48.59      81.71
west   surfel input  s_axis_surfel_tready             output  1     M4      49.07      49.07
west   resets        cfg_rst_n                        input   1     M6      51.34      51.34
west   clocks        clk_cfg                          input   1     M4      51.37      51.37
west   clocks        clk_core                         input   1     M4      51.47      51.47
west   resets        core_rst_n                       input   1     M6      51.47      51.47
west   clocks        test_clk                         input   1     M6      51.60      51.60
west   surfel input  s_axis_surfel_tdata[181:176]     input   6     M4/M6   113.04     113.39
south  registers     s_axil_wdata[31:0]               input   32    M5/M7   0.78       7.21
south  registers     s_axil_rdata[31:0]               output  32    M5/M7   1.16       6.25
south  registers     s_axil_rresp[1:0]                output  2     M5/M7   1.17       4.81
south  registers     s_axil_araddr[7:0]               input   8     M5/M7   3.08       4.75
south  registers     s_axil_rready                    input   1     M5      4.24       4.24
south  registers     s_axil_arvalid                   input   1     M7      4.24       4.24
south  registers     s_axil_rvalid                    output  1     M5      4.33       4.33
south  registers     s_axil_arready                   output  1     M7      4.50       4.50
south  rail status   rail_pgood                       input   1     M5      5.10       5.10
south  registers     s_axil_bready                    input   1     M7      5.14       5.14
south  registers     s_axil_bvalid                    output  1     M7      5.52       5.52
south  registers     s_axil_awvalid                   input   1     M5      5.58       5.58
south  registers     s_axil_wstrb[3:0]                input   4     M5/M7   5.65       7.31
south  registers     s_axil_wvalid                    input   1     M5      5.68       5.68
south  registers     s_axil_awready                   output  1     M5      5.87       5.87
south  registers     s_axil_bresp[1:0]                output  2     M5/M7   5.96       6.29
south  registers     s_axil_awaddr[7:0]               input   8     M5/M7   6.06       6.93
south  registers     s_axil_wready                    output  1     M5      7.12       7.12
south  test          scan_in[3:0]                     input   4     M7      48.98      51.92
south  test          scan_out[3:0]                    output  4     M7      53.97      56.98
south  test          scan_in[11:8]                    input   4     M7      144.21     147.15
south  test          scan_out[11:8]                   output  4     M7      149.20     152.21
south  test          scan_in[19:16]                   input   4     M7      239.44     242.38
south  test          scan_out[19:16]                  output  4     M7      244.43     247.44
south  test          scan_in[27:24]                   input   4     M7      334.67     337.62
south  test          scan_out[27:24]                  output  4     M7      339.66     342.67
south  test          scan_en                          input   1     M5      384.30     384.30
south  test          test_mode                        input   1     M5      384.40     384.40
south  test          scan_out[35:32]                  output  4     M5      386.41     386.70
south  test          scan_in[35:32]                   input   4     M5/M7   404.11     404.46
north  test          scan_in[7:4]                     input   4     M7      48.98      51.92
north  test          scan_out[7:4]                    output  4     M7      53.97      56.98
north  test          scan_in[15:12]                   input   4     M7      144.21     147.15
north  test          scan_out[15:12]                  output  4     M7      149.20     152.21
north  test          scan_in[23:20]                   input   4     M7      239.44     242.38
north  test          scan_out[23:20]                  output  4     M7      244.43     247.44
north  test          scan_in[31:28]                   input   4     M7      334.67     337.62
north  test          scan_out[31:28]                  output  4     M7      339.66     342.67
east   pixel output  m_axis_pix_tdata[127:72, 63:49]  output  71    M4/M6   33.13      59.24
east   pixel output  m_axis_pix_tlast                 output  1     M6      34.45      34.45
east   pixel output  m_axis_pix_tuser                 output  1     M4      34.48      34.48
east   pixel output  m_axis_pix_tvalid                output  1     M4      34.57      34.57
east   pixel output  m_axis_pix_tdata[71:64, 48:0]    output  57    M4/M6   75.18      81.04
=====  ============  ===============================  ======  ====  ======  =========  =======

The reserved surfel bits 176 to 255 are unread and lie at the two west
corners. The binner abuts the west edge, the fusion block takes the pixels
at the east edge, and the register master and the PMIC power-good reach
the west end of the south edge. The chain ports of each tile row lie on the
die edge beyond that tile.

3.2 Supply Pins
---------------

The supply pins are full-height straps on M9, 1.6 um wide, one for each net
that has a bump in that bump column (section 4). Their centres are listed
below, as taken from the same DEF. Each strap runs from y = 0.34 um
(VDD_SPLAT) or 0.53 um (VDD, VSS) to y = 113.68 um.

=========  =====  ====================================================================
Net        Count  Strap centres x (um)
=========  =====  ====================================================================
VDD        3      19.85, 217.85, 377.85
VDD_SPLAT  10     23.85, 59.85, 99.85, 139.85, 179.85, 221.85, 259.85, 299.85,
                  339.85, 381.85
VSS        9      63.85, 103.85, 143.85, 183.85, 225.85, 263.85, 303.85, 343.85,
                  385.85
=========  =====  ====================================================================

4 Bumps
=======

The block carries no bump cells. The SoC places its bumps on a 40 um grid
centred on the die, three rows of ten, and joins each bump to the M9 strap
of the same net beneath it. The rows over the tiles carry VDD_SPLAT and VSS,
and the row over the spine carries VDD and VSS.

The bumps are listed below with their nets and centres, as written by the grid
stage in ``build/ssr_top/bumps.txt`` from the map ``flow/bumps_ssr_top.csv``.
The last column gives the M9 strap that the IR analysis fed.

====  =========  ========  ========  =================
Bump  Net        x (um)    y (um)    Feed strap x (um)
====  =========  ========  ========  =================
S0    VDD_SPLAT  22.650    17.105    23.850
S1    VDD_SPLAT  62.650    17.105    59.850
S2    VSS        102.650   17.105    103.850
S3    VDD_SPLAT  142.650   17.105    139.850
S4    VDD_SPLAT  182.650   17.105    179.850
S5    VSS        222.650   17.105    225.850
S6    VDD_SPLAT  262.650   17.105    259.850
S7    VDD_SPLAT  302.650   17.105    299.850
S8    VSS        342.650   17.105    343.850
S9    VDD_SPLAT  382.650   17.105    381.850
M0    VDD        22.650    57.105    19.850
M1    VSS        62.650    57.105    63.850
M2    VSS        102.650   57.105    103.850
M3    VSS        142.650   57.105    143.850
M4    VSS        182.650   57.105    183.850
M5    VDD        222.650   57.105    217.850
M6    VSS        262.650   57.105    263.850
M7    VSS        302.650   57.105    303.850
M8    VSS        342.650   57.105    343.850
M9    VDD        382.650   57.105    377.850
N0    VDD_SPLAT  22.650    97.105    23.850
N1    VSS        62.650    97.105    63.850
N2    VDD_SPLAT  102.650   97.105    99.850
N3    VDD_SPLAT  142.650   97.105    139.850
N4    VSS        182.650   97.105    183.850
N5    VDD_SPLAT  222.650   97.105    221.850
N6    VDD_SPLAT  262.650   97.105    259.850
N7    VSS        302.650   97.105    303.850
N8    VDD_SPLAT  342.650   97.105    339.850
N9    VSS        382.650   97.105    385.850
====  =========  ========  ========  =================

The static IR analysis of the top takes each bump as an ideal source at five
points on its strap, under a 16 um pad, at the bump centre and at 3.2 um and
6.4 um either side of it. That gives 15 points on VDD, 65 on VDD_SPLAT and
70 on VSS, which the ``[power]`` section of the top sign-off configuration
lists. The tile analysis feeds its nine M6 pin shapes of each net as
ideal sources.

The drops at the workload power are listed below. The top figures are
measured from the bumps to the tile pins and the top cells, and the tile
figures from the tile M6 pins down, so the two add.

=========  ==========  ==========  =====  ===============  ==========
Rail       Top         Tile        Sum    At 1.25 x power  Run
=========  ==========  ==========  =====  ===============  ==========
VDD        1.05%       n/a         1.05%  1.31%            release-2.3
VDD_SPLAT  0.88%       0.24%       1.12%  1.40%            release-2.3
VSS        1.33%       0.24%       1.57%  1.96%            release-2.3
=========  ==========  ==========  =====  ===============  ==========

The specification's target is 3% at 1.25 times the workload power, of which
the top keeps 2.0% and the tile 0.4% at the workload power. Each tile counts
at 5.960 mW, the workload power of the most active tile row of release 2.3
(``u_tile3``), applied at its supply pins. The VDD_SPLAT and VSS figures are therefore
estimates. Both levels take power from activity without cell delays, so
glitch power is left out. The drop in the bumps, package and board of the
SoC comes on top of these figures. The IR
maps of the three rails are ``runs/img/ir-VDD.png``, ``ir-VDD_SPLAT.png`` and
``ir-VSS.png``.

5 Supplies and Power Sequencing
===============================

5.1 Supplies
------------

The supplies are listed below. Power is at TT for pass 2 of the workload
(run record top-signoff).

=========  ======================  ==============  ========================
Net        Feeds                   Switched        Power at workload
=========  ======================  ==============  ========================
VDD        top logic and clamps    no              8.5 mW
VDD_SPLAT  eight tiles             by the PMIC     62.5 mW (estimate)
VSS        both                    no              shared
=========  ======================  ==============  ========================

The timing corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and
FF at 0.77 V and 0 C. Both rails take the same voltage, so no level shifter
is placed. The power intent of the two levels is in ``upf/ssr_top.upf`` and
``upf/ssr_tile.upf``. The supply pins of the tile are named VDD and VSS, and
the top joins each tile VDD pin to VDD_SPLAT.

5.2 Power-Down
--------------

VDD_SPLAT is switched off as follows.

1. Software stops the binner at the end of a screen tile, and the binner
   then holds TVALID at 0.
2. Software reads STATUS until IDLE (bit 4) is 1. Every screen tile that the
   block accepted has then left ``m_axis_pix``, and TILE_COUNT counts it. At
   L = 2 this takes at most 87 clk_core cycles after the last beat of the
   screen tile (its pass-2 last beat or its empty beat). A binner stopped
   inside a screen tile leaves IDLE at 0. Software then writes ISO after a
   time-out of its own, and that screen tile is aborted.
3. Software writes CTRL.ISO = 1.
4. Software reads STATUS until CLAMPED (bit 3) is 1, or waits at least
   3 clk_core cycles after the write response. The clamps are then engaged,
   the tiles are in reset and TREADY is 0.
5. Software tells the PMIC to switch VDD_SPLAT off. The PMIC lowers
   ``rail_pgood`` no later than the rail leaves its range. RAIL_LOST stays 0,
   because ISO is 1. The tile clock stops within 3 clk_core cycles of the
   fall of ``rail_pgood``.

With release 1.0, which has no IDLE, software must instead compare TILE_COUNT
with the binner's own count of screen tiles before step 3, or lose the screen
tile in progress.

The 3 cycles of step 4 follow from the control logic. ISO and BVALID are set
at the same clk_cfg edge, and the clamp enable, tile reset and TREADY
registers all take the new state at the next clk_core edge. The tile logic
enters reset one edge later, because the tile registers its reset pin once.

5.3 Power-Up
------------

VDD_SPLAT is switched on as follows.

1. The PMIC switches VDD_SPLAT on and raises ``rail_pgood`` once the rail
   has settled. The tile clock starts within 3 clk_core cycles and the tile
   reset is held.
2. Software writes CTRL.ISO = 0. It may do so before step 1.
3. Software waits until STATUS.READY (bit 1) is 1, and then restarts the
   binner with a beat marked ``first`` or ``empty``, since the input
   discards all other beats after the clamps open.

The tiles are ready 9 enabled tile clock edges after the last of the four
hold conditions clears (core reset released, ``pgood`` at 1, ISO at 0,
RAIL_LOST at 0). The tile reset register is released after 8 of them and the
ready flag follows it, and the clamp enable falls one edge after that. The
block adds no settling time beyond these edges and the synchronizer, so
``rail_pgood`` must not rise before VDD_SPLAT is within its range.

5.4 Rail Loss
-------------

When ``rail_pgood`` falls while ISO is 0, RAIL_LOST is set, the clamps
engage within 6 clk_core cycles of the fall, and the screen tile in progress
is aborted. The logic needs at most 5 of them: up to one cycle until the
first synchronizer stage samples the fall, one more if that stage resolves
to 1, and one edge each for the second stage, the RAIL_LOST register and the
clamp enable register. Until the clamps engage, tile outputs can be unknown,
but the output valid comes from the sequencer and not from a tile. The
tiles stay in reset until software writes 1 to STATUS.RAIL_LOST once
``rail_pgood`` is 1 again. A set and a software clear in the same cycle
leave RAIL_LOST set.

A fall of ``rail_pgood`` that lasts at least 2 clk_core cycles is always
seen, because it then holds the synchronizer input low across at least one
clock edge clear of the setup and hold window, whatever its phase. The PMIC
must hold each low pulse for at least that long.

When VDD_SPLAT is lost with ISO at 0, the PMIC must lower ``rail_pgood`` at
least 6 clk_core cycles before the rail leaves its range. The clamps are then
engaged before any tile output can be unknown, and every top flip-flop and
output stays known. If the tiles fail in the cycle in which ``rail_pgood``
falls, unknown values pass the open clamps into the return and normalizer
data registers, up to 1,116 of their 1,747 flip-flops, from edge 1 to edge
12 after the fall. TDATA is then unknown from edge 8 to edge 12, while TVALID
is already 0, and ``scan_out`` is unknown from edge 1 to edge 8, because it
passes the clamps and two of the top's chains end on data flip-flops. The
control registers, the valid, TUSER and TLAST pipeline and every other output
stay known. The clamps engage at edge 4 in this simulation, so an engagement
at the 6 cycles allowed above can keep TDATA unknown until edge 14. With the
tiles failing 2 edges before the fall, so that the clamps engage 6 cycles
after the tiles fail, TDATA is unknown from edge 6 to edge 12 with TVALID 0
and known from edge 13. These figures come from the rail loss runs of
check-iso on the routed top netlist (loss_late with the tiles failing 6
cycles after the fall, loss_early with the tiles failing at the fall, and
loss_limit with the tiles failing 2 edges before it).

5.5 Cold Boot and cfg_rst_n
---------------------------

After core_rst_n, ISO is 0, and the tiles become ready 9 enabled edges after
both ``pgood`` is 1 and the core reset is released, with no software
action. Note that cfg_rst_n returns ISO to 0. If it is asserted between
steps 1 and 3 of a power-down, the tiles leave reset and the clamps open
again, so software must write ISO = 1 again before the rail is switched
off.

The times of this section are listed below, with the side that each binds.

===========================================  ======================  ==============  ===========================
Interval                                     Time                    Bound           Follows from
===========================================  ======================  ==============  ===========================
ISO write response to VDD_SPLAT falling      3 clk_core cycles, or   least, SoC      clamp enable, tile reset
                                             CLAMPED read as 1                       and TREADY registers (5.2)
``rail_pgood`` low                           2 clk_core cycles       least, PMIC     two-flop synchronizer (5.4)
``rail_pgood`` rising to tile clock running  3 clk_core cycles       most, block     synchronizer, clock gate
Last hold condition cleared to READY         9 enabled edges         exact, block    reset count, ready register
                                                                                     (5.3)
``rail_pgood`` falling to clamps engaged     6 clk_core cycles       most, block     synchronizer, RAIL_LOST and
                                                                                     clamp enable (5.4)
``rail_pgood`` falling to VDD_SPLAT leaving  6 clk_core cycles       least, PMIC     clamps engaged before a
its range, ISO at 0                                                                  tile output is unknown (5.4)
===========================================  ======================  ==============  ===========================

6 Clocks
========

6.1 Clock Ports
---------------

The clock ports are listed below.

=========  ========  ==================================================
Clock      Period    Use
=========  ========  ==================================================
clk_core   1000 ps   datapath, control, and the tiles through one gate
clk_cfg    2000 ps   AXI4-Lite registers
test_clk   10 ns     scan shift, in place of both clocks when
                     ``test_mode`` is 1
=========  ========  ==================================================

clk_cfg must be clk_core divided by two, with its rising edges at the
block port coinciding with every other rising edge of clk_core at its
port. The constraints define it so, as a generated clock of clk_core at its
own port. Each transfer between the two domains (ISO and BAND into the
core, STATUS, TILE_COUNT and the RAIL_LOST clear between them) is then a
synchronous single-cycle path without a synchronizer. If the relation does
not hold, these paths can go metastable, a BAND write can reach a screen
tile in a different cycle from the one that the Interface Specification
states, and the RAIL_LOST clear, which the core takes once by a phase
marker of clk_cfg, can be missed or taken twice.

The skew that the SoC may leave between the two ports is bounded by the
slack of the paths between the domains. The flat timing of the release 2.3
top with its eight tiles in func_on (check-flat, run record release-2.3)
gives the worst slacks below.

====================  ==========  ==========  ==========  ==========
Paths                 Setup SS    Setup FF    Hold SS     Hold FF
====================  ==========  ==========  ==========  ==========
clk_cfg to clk_core   +118.0 ps   +491.1 ps   +165.2 ps   +79.6 ps
clk_core to clk_cfg   +276.0 ps   +531.8 ps   +92.6 ps    +25.1 ps
====================  ==========  ==========  ==========  ==========

The margins include the specification's uncertainty of 30 ps for setup
and 8 ps for hold. clk_cfg may therefore arrive at most 25 ps after the
coinciding clk_core edge and at most 79 ps before it, both set by hold at
FF.

6.2 Test Clock and Test Mode
----------------------------

``test_mode`` selects test_clk for both clock roots, opens the clamps,
turns the tile clock on and bypasses both reset synchronizers. The root
clock muxes are plain AND-OR gates of the kit, so ``test_mode`` must change
only while clk_core, clk_cfg and test_clk are all low, to avoid a runt pulse
at the roots. It is static in all modes, and the constraints hold it by
case analysis. VDD_SPLAT must be on while ``test_mode`` is 1, because the
clamps are then open. Both port resets must be 1 from before
``test_mode`` rises until after it falls. The shift and capture simulations
check both rules at the block ports. From release 2.0, core_rst_n must be
asserted for at least 4 clk_core cycles after test mode and before
functional use, because the normalizer's clock gate relies on the reset to
flush values that a scan load left in it. ``scan_en`` is timed as a test_clk
input in the scan_enable mode of each level (section 9.2), so it may change
anywhere in the chain ports' window of 0 ps to 4000 ps after a rising edge
of test_clk.

6.3 Latency and Skew
--------------------

The clock arrivals at the registers are listed below as the mean over the
registers of each clock, from the release 2.3 top sign-off report (run
record release-2.3). The port budgets of section 8 count from these
arrivals.

=========  ========  ========  ========  ========  ===========================
Clock      Mode      SS (ps)   TT (ps)   FF (ps)   Port register skew SS (ps)
=========  ========  ========  ========  ========  ===========================
clk_core   func_on   475.9     352.3     281.6     11.3
clk_cfg    func_on   494.9     366.0     290.4     1.3
test_clk   shift     477.8     352.9     281.0     19.4
=========  ========  ========  ========  ========  ===========================

The skew over all top registers is 32.1 ps, and the worst clock pin slew at
TT is 40.6 ps. Within a tile the clock reaches its registers at a mean of
157.8 ps at SS and 91.6 ps at FF after the tile clock pin (release 2.3 tile
sign-off report). func_off has the figures of func_on.

7 Resets
========

The resets are listed below. Each minimum is given by the Interface
Specification, section 3.2, and the testbench applies each reset at exactly
that length, alone, together and in each cycle of a register transfer.
Functional flip-flops reset synchronously, so each clock must run while its
reset is low.

==========  ==========================  ===============================================
Reset       Minimum low time            Clears
==========  ==========================  ===============================================
core_rst_n  4 clk_core cycles (4 ns)    input pipeline, flush sequencer, output
                                        pipeline, band in use, TILE_COUNT, RAIL_LOST,
                                        and the tiles through the tile reset. The
                                        clamps engage and TREADY falls.
cfg_rst_n   4 clk_cfg cycles (8 ns)     CTRL (ISO to 0), BAND, and all AXI4-Lite
                                        transfers in progress
tile reset  8 enabled tile clock edges  lanes, accumulators (NEAR to 0xFFFF, the sums
(inside)    after the hold ends         to zero) and the tile output register
==========  ==========================  ===============================================

A port reset clears both stages of its synchronizer at once and reaches the
logic through two plain stages, so the logic takes its reset values at
every edge from the third after the fall to the fourth after the rise. The
ready registers of its ports take the earlier tap and are loaded with 0 at
every edge from the second after the fall to the third after the rise, so
they are 0 in every cycle in which the logic is in reset. A pulse of the
minimum length therefore holds the logic of its domain in reset for at
least six edges. The tile reset is made in the top and is not a
port. It lasts 8 edges with the tile clock running, so that all
synchronously reset tile flip-flops see it after the rail comes up, and an
assertion in the control RTL checks that length. While ``test_mode`` is 1
the port resets act without the synchronizers, so the tester must hold both
at 1 while the chains shift.

8 Port Budgets
==============

The constraints drive all inputs, clock ports included, from a
BUFx4_ASAP7_75t_R and load all outputs with 10 fF. The budgets are listed
below. A budget is the part of the cycle that the SoC keeps, counted from
the mean clock arrival at the block registers (section 6.3), so the SoC
must time its registers against that arrival and not against the clock
pin.

================  =================================  ========  ===========  ===========
Interface         Ports                              Clock     Input max,   Output max,
                                                               min (ps)     min (ps)
================  =================================  ========  ===========  ===========
Surfel input      s_axis_surfel_tvalid, _tdata,      clk_core  450, 0       n/a
                  _tuser
Surfel ready      s_axis_surfel_tready               clk_core  n/a          450, 0
Pixel output      m_axis_pix_*                       clk_core  n/a          500, 0
Registers         s_axil_*                           clk_cfg   900, 0       900, 0
Chains, test      scan_in, scan_out                  test_clk  4000, 0      4000, 0
Chains, func      scan_in, scan_out                  clk_core  100, 0       100, 0
================  =================================  ========  ===========  ===========

For an input, the clock-to-output and wire of the SoC must bring the data to
the pin within the maximum after the edge and must not change it before the
edge. For an output, the wire and setup of the SoC must fit in the maximum,
and the data changes no earlier than the edge. In shift mode all interfaces
are timed on test_clk with the same figures, and so is capture. The chain
ports take 4000 ps in shift and capture. They carry no data in
the functional modes, and their 100 ps keeps them constrained only.

``rail_pgood``, core_rst_n and cfg_rst_n have no outside timing, since they
are synchronized. Inside the block each is bounded from its pin to the
registers it reaches, 1000 ps for ``rail_pgood`` and core_rst_n and
2000 ps for cfg_rst_n, and 6000 ps in shift and capture. ``test_mode`` is
held by case analysis in every mode, since it is static through a test
session. ``scan_en`` has the chain ports' 4000 ps and 0 ps against test_clk
in the scan_enable mode, where it is timed to every SE pin on both edges,
and is held by case analysis in the other modes.

9 Test
======

9.1 Chains
----------

The block has 36 scan chains, four in each tile and four in the logic of the
top. Chain ``4r+c`` is chain ``c`` of tile row ``r``, and chains 32 to 35
are the top's. No chain crosses a power domain, and the top keeps its
clk_core and clk_cfg flip-flops on separate chains. The lengths below are
those of release 1.2, from the stitch report of the tile
(``build/ssr_tile/scan_chains.txt``) and the chain report of the test mode
ECO (``build/eco_scan/ssr_top/scan_chains.txt``). The ECO put the two IDLE
registers on chain 32, which had 817 flip-flops in releases 1.0 and 1.1.

===========================  ==============  ========  ==========  ===============
Chains                       Bits of scan_*  Clock     Length      Leaves inverted
===========================  ==============  ========  ==========  ===============
tile row r, chains 0 to 2    4r to 4r+2      tile      674 each    no
tile row r, chain 3          4r+3            tile      675         yes
top                          32              clk_core  819         yes
top                          33, 34          clk_core  818 each    no
top                          35              clk_cfg   85          yes
===========================  ==============  ========  ==========  ===============

The chains hold 24,116 flip-flops, and a shift through all of them in
parallel takes 819 cycles (818 before release 1.2). The kit's scan flip-flop
has only an inverted output, so each stage inverts. A bit shifted in is held
inverted once for each stage before it, and leaves at ``scan_out`` inverted
when the chain length is odd. The clamps at the tile outputs do not invert.
The shift simulation of the routed netlists passed with this rule (run
record release-1.2, 36 chains, longest 819, 64 bits each). In chain 32,
``u_flush.open_q_scan`` is the first flip-flop after ``scan_in[32]``, and
``u_flush.idle_q_scan`` stands just before ``u_flush.tile_count[5]``. The
chain order is found only in the routed netlist ``final.v``, and no
separate scan description is delivered.

9.2 scan_en and test_mode
-------------------------

With ``scan_en`` at 1 the scan flip-flops take their scan inputs, and with
it at 0 their functional inputs. ``test_mode`` is set for the whole test
(section 6.2). Shift mode is ``test_mode`` = 1 and ``scan_en`` = 1, with
test_clk at up to 100 MHz and both port resets held at 1. Capture is
``test_mode`` = 1 and ``scan_en`` = 0, with one or more test_clk pulses.
Capture is timed flat across the hierarchy at SS and FF and in the top's
sign-off as a mode of its own (run records capture-timing and
signoff-clean), with the functional port budgets against test_clk.

``scan_en`` may change from 0 ps to 4000 ps after a rising edge of
test_clk, from shift into capture and from capture back into shift. This
budget is timed to every SE pin in the scan_enable mode at both levels and
flat (run record scan-enable-timing). The top's port drives one buffer, and
the worst ``scan_en`` hold slack at FF is 24.2 ps into the top's SE pins
and 189.7 ps into the tiles' in flat timing. The hand-off SDC of each level
includes this mode.

A capture simulation runs on the final netlists, through all 36 chains,
with 34 loads and random functional inputs (run record capture-sim). Its
expected response comes from an evaluator of the netlist, not from the
serial path, and no compared bit may be unknown. The reset synchronizer
flip-flops are the only storage off the chains.

9.3 Access from the SoC Test Access Port
----------------------------------------

The block has no test access port. The 1149.1 test access port of the SoC is
expected to reach the chains through a data register that an instruction of
the SoC selects, and the block places no rule on that instruction. The test
access port signals and the controller states are described as background in
VLSI Testing Methodology and Design for Testability, chapter 7 (Boundary
Scan), sections 1 and 3, and the selection of a data register between TDI
and TDO by a private instruction in Application of Boundary Scan Test
Technology in Memory Test, sections 2.1 to 2.3.

The intended use is as follows.

* While the instruction is in force, ``test_mode`` is 1, set while all
  clocks are low.
* In the Shift-DR state, TCK is passed to test_clk with ``scan_en`` at 1.
  TDI feeds ``scan_in``, and ``scan_out`` returns to TDO. The 36 chains can
  be joined in series into one register of 24,116 bits, or selected in
  groups by several instructions.
* In all other states test_clk is held low, so the chains keep their
  contents, for example in Pause-DR.
* A capture in Capture-DR sets ``scan_en`` to 0 for one test_clk pulse,
  timed as section 9.2 says.

The shift budgets of section 8 assume that the logic driving ``scan_in``
and taking ``scan_out`` runs on the rising edge of the same test clock,
balanced to the register arrival inside the block. Any retiming to the
falling edge of TCK that the test access port needs is made beyond that
logic.

10 Views
========

10.1 Delivered Views
--------------------

``make handoff`` delivers both levels of release 2.3 from its build folder,
``build/r23``, with the IR maps of its sign-off runs and the isolation runs
of its checks: it gathers the views of each level in
``build/r23/handoff/NAME``, with ``build/r23/handoff/MANIFEST.tsv``, which
gives every file with its size, SHA-256, the commit it was built from, the
build that it comes from and the make target that built it. The tile timing
views are written in the scan_enable mode, so they carry the arcs of
``scan_en`` and the chain ports, and the top's sign-off reaches the tile SE
pins. Release 1.2 is delivered in ``build/handoff`` by ``make
handoff-release-1.2`` at commit ``ed6d5b3``, where the ECO targets run.
Release 1.2 delivers the tile of release 1.0 and
the top of the test mode ECO (Pitcairn-SSR Specification, section 11), made
on the top of the STATUS.IDLE ECO of release 1.1, so the top's views come
from ``build/eco_scan/ssr_top``, its IR maps from the sign-off run of the
configuration ``ssr_top_scan`` and its isolation runs from the checks on
that netlist. The views are listed below, where NAME is ssr_tile or ssr_top
and RAIL is a supply net of the level.

==============  ==============================  ===================================================
View            Files                           Written by
==============  ==============================  ===================================================
Layout          NAME.gds                        the GDS merge of the routed DEF with the kit
                                                cells, and for the top with the tile GDS
Abstract        NAME.lef                        the abstract of the final database
Timing          NAME.lib, NAME_tt.lib,          the timing model of the final database, one
                NAME_ff.lib                     session a corner, main mode, no input drivers
Netlist         NAME.v                          the finish stage, scan chains stitched
Parasitics      NAME.spef                       the extraction of the finish stage, one set of RC
                                                rules for all corners
Constraints     NAME_MODE.sdc                   the mode files read on the final database and
                                                written out resolved, clocks propagated
Power intent    NAME.upf                        the power intent of the level in ``upf/``, with
                                                each isolation signal named by its register pin
                                                in NAME.v (section 10.4)
IR maps         NAME_ir_RAIL.png                the static IR drop of each rail from the sign-off
                                                run of the level, with its worst drop, the power
                                                it was computed at and the run (section 10.5)
Isolation       iso/RUN.log, iso/RUN.summary,   the four-state isolation runs on the top netlist
                iso/netlist.f,                  (ssr_top only), with the files they read, their
                iso/inputs.sha256,              SHA-256 and the command of each run (section 10.6)
                iso/settings.txt
==============  ==============================  ===================================================

The views, SDC and UPF are made from the build folder of each level, the IR
maps from the out folder of its sign-off run, and the isolation results from
the project's check-iso. ``make signoff`` therefore makes the hand-off last,
after the sign-off runs and the project's checks. ``make handoff`` on its
own makes none of those runs, and stops with an error naming the file where
one of their outputs is missing.

10.2 Corners, Modes and Use
---------------------------

The corners and modes of each view, and what it serves, are listed below.

============  ======================  ==========================  ====================================
View          Corners                 Modes                       Valid for
============  ======================  ==========================  ====================================
Layout        n/a                     n/a                         the GDS merge of the SoC
Abstract      n/a                     n/a                         placement and pin access
Timing        SS, TT, FF              tile func, top func_on      the ports in functional mode with
                                                                  tiles on
Netlist       n/a                     all modes                   simulation, equivalence, flat timing
Parasitics    SS, TT, FF (one set)    all modes                   flat timing with the netlist
Constraints   n/a                     tile func, shift and        the block netlist and SPEF
                                      scan_enable, top func_on,
                                      func_off, shift, capture
                                      and scan_enable
Power intent  n/a                     all modes                   the supplies, domains and clamps
IR maps       TT power                tile func, top func_on      the drop of each rail at the
                                                                  workload power
Isolation     untimed cells           func_on with ISO, rail      the clamps of the delivered top
                                      loss with ISO at 0          netlist
============  ======================  ==========================  ====================================

The timing views carry no arcs on test_clk, ``test_mode`` or ``scan_en``,
and model the chain ports on clk_core, so test modes cannot be timed from
them. They are written without a driving cell, because a model would count
the clock port's driver into each arc, and the timing of the SoC adds its
drivers. The clock to output arcs carry no on-chip variation derate and the
setup and hold arcs do, so the level above must apply the same 5% cell
derates as the block's constraints. Each output pin's capacitance in the
view is the wire inside the block, which the timer adds to the outside
load. The resolved constraints refer their port budgets to clock pins
inside the block, so they serve the netlist and parasitics of the block,
not its timing view.

10.3 Checks of the Views
------------------------

The top's SS and FF views were compared arc by arc with flat timing of the
routed top and its eight routed tiles in func_on at their corner (``make
check-views``, run record release-2.3). Over 1,848 arcs of 571 ports the
largest difference was 1.56 ps at SS (hold at ``s_axil_arvalid``) and
0.65 ps at FF (``scan_out[32]``), so the tile's view inside the top's view
holds as well. The check fails above 5 ps. The top's
TT view, and the tile's views on their own, were not compared. The sign-off compared the Liberty and the model of
the tile with its LEF and found no difference.

The router's timer, with which the views are written, adds a delay and a
slew to each arc where it takes several inputs of one gate to switch
together. The sign-off timer has no such term. Release 2.0 writes the
top's views with the term off (Pitcairn-SSR Tools, section 6.5), and they
agree with flat timing within the figures of run record release-2.0. The
tile's views of release 2.0 keep the term, because the top was synthesized
and laid out from them: a top laid out from tile views without it took 0.49
mW more of its own power and lost 27 ps of setup and 7 ps of hold slack
(run record top-2.0, trial 8). The views of releases 1.0 to 1.2 were
written with the term on, as released. Written again from the same layouts with it
off, the release 1.0 tile's views differ by up to 10.2 ps on setup and 9.0
ps on hold arcs at SS (6.8 ps on hold at FF), the release 1.2 top's by up
to 1.3 ps, and the 2.0 tile's by up to 12.4 ps (hold of ``cfg_band[8]`` at
SS). The term only ever raised setup, hold and minimum period entries, by
more than 0.5 ps in 2,900 entries of the release 1.0 tile's SS and FF views,
lowered none, and changed no clock to output arc, so the tile's views of
release 2.0 and the views of releases 1.0 to 1.2 are pessimistic at the
level above by up to those figures, never optimistic (Pitcairn-SSR Tools,
section 6.5, gives the runs).

Each corner's view is written in a timer session of its own, with only
that corner's libraries loaded. With several corners loaded in one
session, a fast view can take the slow corner's clock to output delays,
which would hide hold misses at the level above. The top's FF view of
release 2.3 agrees with flat timing at FF within 0.65 ps.

10.4 Power Intent
-----------------

The UPF in ``upf/`` is written against the RTL, in which the isolation
signal of the top is the net ``clamp_en``. Synthesis keeps the clamp enable
as the register ``u_control.clamp_en$_SDFF_PP1_`` with its stored polarity,
and its scan flip-flop has only a QN output, so the netlist has no net of
that name and the clamps see the enable inverted. The hand-off UPF of each
level is therefore generated from the RTL UPF by ``scripts/upf_netlist.py``,
which replaces each isolation signal listed in ``upf/netlist_names.txt`` by
the output pin of its register and inverts the sense for a QN pin. Its first
lines say so. The isolation signal of the delivered top UPF is given below.

=============  ============================================  ======  ==============
UPF            Isolation signal                              Sense   Clamps when
=============  ============================================  ======  ==============
RTL            ``clamp_en``                                  high    ``clamp_en`` 1
hand-off       ``u_control.clamp_en$_SDFF_PP1_/QN``          low     QN 0
=============  ============================================  ======  ==============

``make handoff`` then checks that every design object that each hand-off
UPF names is found in the delivered netlist of its level: the design top,
the elements of each domain, each isolation signal as a net or a connected
instance pin, and each clamp cell as a cell in use. It fails on a command or
an option that it does not know, and on a supply or domain name that the UPF
uses before making it. The RTL UPF of the top fails this check on
``clamp_en``. Note that ``test_mode`` opens the clamps whatever the
register holds (section 6.2), which neither UPF expresses.

10.5 IR Maps
------------

Each map colours the voltage at the supply pins of the cells, as the
sign-off's IR check wrote it, from blue for no drop to red for the worst.
Below the map it gives the check's worst drop and its place, the power of
the rail that the check applied, the workload run, mode and corner of that
power, and the sign-off run with its verdict and the SHA-256 of its report.
The map is not written when the sign-off run read another GDS than the
delivered one, or when the worst drop of the pins differs from the check's
by more than 2%. VDD_SPLAT reaches the top's analysis only at the
supply pins of the eight tiles, so its map shows those eight points. The
tile's VDD and VSS are its own supply pins, which the top joins to VDD_SPLAT
and VSS. The maps of release 1.0 give the figures below, from the sign-off
runs of run record signoff-clean.

=====  =========  ==================  ========  ===========================
Level  Rail       Worst drop          Power     Worst place
=====  =========  ==================  ========  ===========================
top    VDD        11.27 mV (1.610%)   8.47 mW   ``clkbuf_leaf_100__03828_``
top    VDD_SPLAT  8.08 mV (1.154%)    62.60 mW  ``u_tile6``
top    VSS        12.18 mV (1.740%)   71.10 mW  ``u_tile0``
tile   VDD        2.07 mV (0.296%)    7.81 mW   ``clkbuf_leaf_5_clk``
tile   VSS        2.47 mV (0.352%)    7.81 mW   ``clkbuf_leaf_5_clk``
=====  =========  ==================  ========  ===========================

The drops are shares of 0.7 V at the power of the workload run. Section 4
adds the drops of both levels and holds them to the specification's target.

10.6 Isolation Results
----------------------

The isolation results are those of the five runs of check-iso on the top
netlist, from an unknown start and with the kit's cell models untimed. The
tiles are replaced by their RTL behind a stand-in that drives every output
unknown while the tile is off. Each run's summary holds the lines that the
check printed, and is kept only when the run passed. ``inputs.sha256`` gives
every file that the runs read, and ``make handoff`` stops unless the netlist
among them is the delivered ``ssr_top.v``. The runs are listed below.

==========  ===================================================================
Run         Case
==========  ===================================================================
boot        reset with the rail off, then the rail on with ISO still set
traffic     one screen tile with working tiles, then the power-down sequence
loss_late   rail loss with ISO at 0, tiles failing 6 cycles after the fall
loss_early  rail loss with ISO at 0, tiles failing at the fall
loss_limit  rail loss with ISO at 0, tiles failing 2 edges before the fall
==========  ===================================================================

The figures of the rail loss runs are given in section 5.4.

11 Spare Cells and Late Changes
===============================

From release 2.1 both levels carry spare cells in their base layers, so
that a late change can be made in the metal and via masks alone. Every set
holds 21 gates of RVT (inverters, buffers, two- and three-input NAND and
NOR, AND4, OR2, AOI, OAI, AO21, AO22, XOR2 and XNOR2), a TIELOx1 that ties
every spare input, a TIEHIx1 left open for the change to use, and two
SDFHx1 on the level's free-running core clock, off the chains. The set in
the top's control block holds two more SDFHx1 on clk_cfg. Spare instances
are named ``spare_SET_KIND_N`` and their tie net ``spare_SET_low``.

The table below lists the sets of each level. The sites are the set
centres in the level's own coordinates, from the plan files
``flow/spares_ssr_tile.csv`` and ``flow/spares_ssr_top.csv``. Every
standard cell lies within 25 um of a full set (Pitcairn-SSR Specification,
section 13.3).

=====  =================================  ========================================
Level  Sets                               Sites (um)
=====  =================================  ========================================
tile   r0c0..r0c3, r1c0..r1c3             x 11.806 + 22.531 k, y 12.960 and 37.800
top    control, input, west_north         west block, x 3.942, y 19.0, 57.1, 95.0
top    spine0..spine9                     x 26.544 + 38.4 k, y 57.105
top    east0..east3                       east block, x 394.527, y 14.681 + 28.283 k
=====  =================================  ========================================

A change takes the nearest set whose cells it needs. Its gates leave the
tie net and join the change's nets, outputs and inputs alike, and the tie
net keeps the rest of the set. A used flip-flop is already on the clock
tree, so the tree is not touched. It joins a chain of its own clock at the
nearest link: the link's driver feeds its SI, its QN feeds the link's load,
and its SE joins that load's SE net. The chain then grows by one, and the
test program must use the new length. The tile's spares lie on VDD_SPLAT
and serve the tile only, and the top's on VDD. A spare is never wired
across a power domain, and no chain crosses one. Release 2.2 was such a
change (Pitcairn-SSR Specification, section 14). Release 2.3, laid out
anew, carries the same logic in its RTL and leaves every spare unused.

A change on a path with less slack than its added delay cannot be made in
metal alone. In the tile, the lanes' band and write flags and the tile
outputs are among 687 endpoints with less than 170 ps at SS (release 2.1).

12 Unchecked and Estimated
==========================

The following were not checked, or rest on an estimate.

* The VDD_SPLAT and VSS drops and the tile power, which count each tile at
  the 5.960 mW of the most active tile row of release 2.3 at its supply
  pins (section 4).
* ``test_mode`` transitions, which no mode times. ``test_mode`` is held by
  case analysis, and the rule that it changes only with every clock low is
  checked in the shift and capture simulations only.
* Stuck-at fault coverage, which is an estimate from 1,000 sampled faults a
  level under the capture simulation's random patterns (run record
  fault-sample), with no ATPG, and was not run on release 2.3.
* The top's TT view and the tile's own views, which were not compared with
  flat timing (section 10.3).
* The crossing slacks of section 6.1, which come from flat timing on the
  parasitics of the layout flow and not from the sign-off's extraction.
* The UPF, which the sign-off does not judge. Both RTL files were read by
  the router's UPF reader on the routed databases of their levels without
  error, and their supply ports match the supply pins in the LEF of each
  level and the special nets of its DEF. OpenROAD's ``read_upf`` takes only
  a subset of the commands and stops at ``upf_version`` in both files. The
  hand-off UPF names only objects of the delivered netlist (section 10.4).
  The router's reader also accepts the top's hand-off UPF, but it accepted
  ``clamp_en`` as well, so it does not resolve the isolation signal, and no
  tool has applied either UPF to the netlist. No simulation has read the
  UPF.
* Behaviour and leakage with VDD_SPLAT off, apart from the isolation
  simulation, which forces all tile outputs unknown.
* DRC, which ran on a sample of windows at both levels.
