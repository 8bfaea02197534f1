.. ============================================================================
.. top-2.1.rst    Release 2.1 top: hold buffers, SLVT share, view trial
.. ============================================================================

=======================================
top-2.1: Release 2.1 Top
=======================================

The release 2.1 top is the release 2.0 RTL laid out again with spare cells
and the clock transition target (run record spares-2.1). This record
traces three findings of the release 2.0 review on it: the top's hold
buffers, the rise of its SLVT share since release 1.2, and trial 8 of run
record top-2.0, in which tile views without the joint-input term gave a
worse top. The layouts compared are the release 1.2 top (test mode ECO),
the release 2.0 top (top ``final.def`` ``0961940d4e500467``), a
reproduction of trial 8 and the release 2.1 top of commit ``a4bbfd4``
(run record release-2.1). The trials of sections 1.3 and 2.3 start from the release
2.0 placement, each in a folder of its own with copies of the top's clock
tree and global route scripts, and left the project's flow unchanged. The
last trial of section 2.3 ran in the release 2.1 flow.

The counts come from three scripts, each run from the project root.

.. code-block:: text

   python3 scripts/hold_buffers.py --tile-lef TILE.lef LABEL=TOP_FOLDER ...
   python3 scripts/slvt_units.py --top ssr_top --macro ssr_tile LABEL=final.v ...
   python3 scripts/place_shift.py FIRST.def SECOND.def

1 Hold Buffers
==============

1.1 Count
---------

The hold repair names its buffers ``holdN``. It runs twice in the top's
flow, after the clock tree on placement wires and after global routing,
and in release 2.1 a third time for the AXI4-Lite inputs of the test modes
(run record spares-2.1). ``scripts/hold_buffers.py`` follows each buffer
back through buffers and logic to the nearest start (register, port or
tile pin) and forward to the nearest end, and places it by the fences and
tile rows of the DEF. The families below sum its start and end groups.

======================================  ===========  ===========  ===========  ===========
Family (start to end)                   1.2          2.0          Trial 8      2.1
======================================  ===========  ===========  ===========  ===========
Surfel input (ports to ``u_input``)     596          632          1,072        984
Tile return (``out_pixel`` to merge)    10           459          841          465
Control (AXI4-Lite, flush to control)   115          148          143          298
Scan shift (any start to an SI pin)     301          100          186          72
Normalizer to pixel output (D pins)     16           102          58           0
Other                                   130          5            27           9
Total                                   1,168        1,446        2,327        1,828
======================================  ===========  ===========  ===========  ===========

The buffers by place are listed below. The spine is split by the tile
pair beside it.

======================================  ===========  ===========  ===========
Place                                   1.2          2.0          2.1
======================================  ===========  ===========  ===========
West block                              726          791          1,318
East block                              413          195          45
Spine beside tiles 2 and 3              0            268          264
Spine channel east of tiles 2 and 3     0            69           60
Spine beside tiles 4 and 5              9            58           39
Spine beside tiles 6 and 7              20           65           102
======================================  ===========  ===========  ===========

Every surfel input and control buffer stands in the west block. The tile
return buffers stand in the spine, most in front of the mid-spine return
registers beside tiles 2 and 3. In release 2.1, 139 buffers more lie on
``u_input`` register-to-register paths (44 in 2.0) and 75 on control
register paths (19), and the AXI4-Lite repair of the test modes added 226.

1.2 Causes
----------

The surfel ports have a minimum input delay of 0 ps, counted from the
register whose clock arrives nearest the mean (Pitcairn-SSR Integration
Notes, section 8). That register is a normalizer register behind the
normalizer gate, while the surfel input registers sit behind the beat gate
at the west end. The path below is typical of the 176 endpoints.

.. code-block:: text

   release 2.0, FF, s_axis_surfel_tdata[100] to u_input.beat_q[100]
   reference clock (early)         222.03   u_normalizer.field_delay[0][141]
   capture clock (late)            255.26   u_input.beat_q[100]
   uncertainty and hold time        15.80
   port buffer and mux              31.83
   hold buffers                     56.28   four
   slack                           +39.08

The capture clock comes 33.2 ps after the reference, and the path must
cover that, 15.8 ps of uncertainty and hold time and the repair's 10 ps
margin. The family was as large in release 1.2, before the clock gates, so
the gates are not its cause. Its buffers are set at the clock tree stage
(527 of 580 on the data ports), and the mean slack of their paths at
sign-off parasitics is +33.5 ps, far beyond the margin.

The tile return family grew with the tile's clock gates. The top balances
each tile clock pin on the tile view's longest internal clock path (at FF
the return registers' clock arrives 92.1 ps after that of tiles 0 and 1,
against 91.3 ps in the view), but ``out_pixel`` is launched by the
accumulator read register, which stays on the free clock. The room between
the fastest ``out_pixel`` clock-to-output and that latency is listed below.

==========================  ===========  ===========
Tile view                   1.0 (1.2)    2.0
==========================  ===========  ===========
Longest clock path, FF      69.8 ps      91.3 ps
Fastest out_pixel, FF       108.9 ps     118.3 ps
Room, FF                    39.1 ps      27.0 ps
Room, SS                    77.3 ps      45.1 ps
==========================  ===========  ===========

453 of the 459 buffers of 2.0 were set after global routing, and their
paths end with a mean slack of +82.7 ps at FF, of which the buffers give
39.0 ps. The repair pads ends that meet its margin narrowly as well as
those that miss it.

The control family takes the AXI4-Lite ports, which also have a minimum
delay of 0 ps, and the flush registers' transfers to the clk_cfg registers.
The normalizer family comes from the gated normalizer registers, whose
clock arrives 10 ps before the free pixel output register at FF. Scan shift
buffers sit between chain neighbours in the east block.
1.3 Fix
-------

The router has a setting that keeps no slack in hand at ends which already
meet the hold margin. Like the router's other settings it belongs in
tools/. With it in the hold repair of both stages, and every other setting
as in release 2.0, the top is listed below against release 2.0. Figures are
from the router's final reports and from the project's flat timing. The
scan modes are shift, capture and scan_enable.

====================================  ==============  ==============
Figure                                Release 2.0     Hold in hand
                                                      only if missed
====================================  ==============  ==============
Hold buffers                          1,446           784
Tile return buffers                   459             1
Surfel input buffers                  632             542
Setup slack, SS, router               +33.2 ps        +22.5 ps
Hold slack, FF, router                +11.4 ps        +9.8 ps
Flat setup slack, func_on, SS         +25.2 ps        +22.6 ps
Flat hold slack, func_on, FF          +9.7 ps         +8.4 ps
Flat hold slack, func_off, FF         +11.4 ps        +8.4 ps
Flat hold slack, scan modes, FF       +9.7 ps         +9.7 ps
SLVT share                            20.7%           26.0%
====================================  ==============  ==============

The surfel input family needs a hold budget at the port rather than a
repair setting. A minimum input delay that counts the binner's own
clock-to-output, or a reference at the surfel input registers instead of
the mean, would remove most of its buffers. Both change a port budget of
the Integration Notes (section 8) and were not tried.

2 SLVT Share
============

2.1 Units
---------

``scripts/slvt_units.py`` assigns every cell to a unit by the rule of
``scripts/unit_cells.py``. The units with SLVT cells are listed below.

======================  =====================  =====================  =====================
Unit                    1.2 SLVT (share)       2.0 SLVT (share)       2.1 SLVT (share)
======================  =====================  =====================  =====================
``u_normalizer``        747 (6.5%)             4,139 (35.3%)          4,020 (35.4%)
``u_return_merge``      51 (2.3%)              207 (7.8%)             261 (9.8%)
``u_control``           30 (4.3%)              57 (7.8%)              57 (6.8%)
``u_flush``             58 (13.8%)             40 (10.3%)             24 (5.9%)
``u_pixel_output``      28 (3.3%)              45 (4.7%)              60 (7.8%)
``u_clamp*``            7 (0.5%)               35 (2.4%)              33 (2.3%)
Others                  11                     12                     21
Top                     932 (4.4%)             4,535 (20.7%)          4,476 (20.1%)
======================  =====================  =====================  =====================

Of the 3,603 SLVT cells that 2.0 gained, 3,392 are in the normalizer. Of
all 4,535, synthesized logic holds 2,764 and setup repair buffers 1,590
(2.1: 2,658 and 1,608). No hold buffer is SLVT.

2.2 Paths and Stages
--------------------

Each SLVT cell of the final layouts was given the worst setup path through
its output at SS. The cells by path and slack are listed below.

=================================  ===========  ===========
Path                               1.2          2.0
=================================  ===========  ===========
Normalizer stage to stage          747          3,526
  with slack of 100 ps or more     338          2,440
Normalizer gate enable             0            537
Into the return merge              52           237
Other and untimed                  133          235
=================================  ===========  ===========

The swaps come from the layout's setup repair, not from synthesis. In 2.0
the share was 8.6% after synthesis and 5.8% after placement, rose to 27.7%
at the clock tree stage and ended at 20.7%. At the clock tree stage the
repair began with 23 failing ends, the worst at the chain output
``scan_out[32]`` (-25.8 ps), and ended with the normalizer gate enable at
-14.1 ps. Its first step sized 4,535 cells across the whole design, most of
them on paths that met, and the SLVT count went from 1,134 to 5,888.
Release 1.0's top began the same stage at +11.3 ps, and its share went from
4.4% to 4.9%. Which stage takes
the swaps varies from layout to layout. In the trials of section 2.3 the
share after the clock tree stage lay between 5.4% and 27.7%, and the global
route stage's repair, which began with failing ends in every trial, raised
it to as much as 30.0%.

2.3 Fix
-------

The trials below change the setup repair of the clock tree and global
route stages, each alone. Figures are from the router's final reports.

================================================  ===========  ======  ===========  ===========
Setup repair                                      Hold         SLVT    Setup SS     Hold FF
                                                  buffers              clk_core     clk_core
================================================  ===========  ======  ===========  ===========
Release 2.0                                       1,446        20.7%   +33.2 ps     +11.4 ps
Threshold swaps off (-skip_vt_swap)               1,425        5.6%    +29.7 ps     +9.6 ps
Test controls fixed during setup repair           1,398        11.5%   +32.7 ps     +10.7 ps
Power recovery after it (-recover_power 100)      1,447        19.1%   +25.2 ps     +8.6 ps
Without its finish (-skip_last_gasp)              1,481        30.0%   +38.5 ps     +10.9 ps
Cells of failing paths alone (router setting)     1,352        5.3%    -164.3 ps    +10.6 ps
================================================  ===========  ======  ===========  ===========

Threshold swaps off keeps the share at 5.6% for 3.5 ps of setup slack in
the router's report, but flat timing gives +9.1 ps at SS against +25.2 ps
for release 2.0, and clk_cfg's slack falls from +338.7 to +141.3 ps. With
the hold setting of section 1.3 as well, the top is listed below. Its flat
runs passed in every mode at FF and in func_on at SS.

====================================  ==============  ==============
Figure                                Release 2.0     Both settings
====================================  ==============  ==============
Hold buffers                          1,446           758
SLVT share                            20.7%           5.5%
Setup slack, SS, router               +33.2 ps        +24.9 ps
Hold slack, FF, router                +11.4 ps        +9.3 ps
Flat setup slack, func_on, SS         +25.2 ps        +25.0 ps
Flat hold slack, func_on, FF          +9.7 ps         +6.4 ps
Flat hold slack, func_off, FF         +11.4 ps        +6.4 ps
Flat hold slack, scan modes, FF       +9.7 ps         +3.4 ps
====================================  ==============  ==============

The least hold slack of the combined trial lies at an AXI4-Lite input in
shift and capture (``s_axil_wdata[2]`` to ``u_control.write_data_q[2]``),
modes that the repair does not time. A repair that keeps nothing in hand
therefore needs the shift and capture modes loaded, or a hold margin that
covers them, before it is taken into the flow.

3 Trial 8
=========

Trial 8 was reproduced in a copy of the release 2.0 build. The tile's
three views were written with the view hook, and the top was synthesized
and laid out from them with the release 2.0 settings. The tile's layout
came out equal to release 2.0 byte for byte, and so did the top's
synthesized netlist. The top has 2,327 hold buffers, as trial 8 had, and
flat timing gives +12.5 ps of setup slack at SS against the trial's +12.7
ps from the sign-off.

``scripts/liberty_diff.py`` shows that only the tile's setup and hold
constraints at its input pins changed. Hold fell by up to 12.4 ps at SS and
7.9 ps at FF, setup by up to 6.4 and 3.3 ps. The clock-to-output and clock
tree arcs are equal.

The top's global placement reads the views. Its timing repair began 3 ps
apart (-783.5 against -780.6 ps at the normalizer gate enable under ideal
clocks). In release 2.0 it ended at +10.2 ps. In the trial it judged the
target out of reach and stopped at -50.0 ps with 43 ends failing and 387
fewer buffers. ``scripts/place_shift.py`` gives a mean move of 1.1 um for
the normalizer's registers and 0.9 um for synthesized logic, while the
repair buffers moved 21 um on average.

The tree builder then built a deeper clk_core tree on that placement. Its
figures are listed below, with arrivals at FF from the final layouts.

=======================================  ===============  ===============
Figure                                   Release 2.0      Trial 8
=======================================  ===============  ===============
Clock buffers                            358              483
Tree depth                               7 to 14          9 to 17
Clock wire                               14,982 um        20,619 um
Latency, at the tree stage               285 to 456 ps    315 to 490 ps
Mean register arrival, FF                239.0 ps         281.6 ps
Return registers after tiles 0 and 1     92.1 ps          108.4 ps
Return registers after tiles 6 and 7     73.6 ps          102.5 ps
=======================================  ===============  ===============

Of the 881 extra hold buffers, 440 are surfel input buffers in the west
block and 382 are tile return buffers, 261 of them beside tiles 6 and 7,
whose clock pins now arrive 29 ps earlier against the return registers.

The setup slack fell on the surfel valid path. Its input delay of 450 ps
counts from the mean arrival, which the deeper tree moved later, and its
hold padding grew with the same skew.

.. code-block:: text

   s_axis_surfel_tvalid to u_input.band_in_use[8], SS    Release 2.0   Trial 8
   reference clock                                        436.5         486.5
   capture clock                                          389.3         415.0
   data path from the port                                328.1         404.2
   hold buffers on the path                               3, 98.7 ps    6, 212.6 ps
   slack (router)                                         +115.5        +12.1

The less pessimistic views therefore did not cause the extra buffers by
their own arcs. They moved the placement repair onto another course, whose
clock tree was 30 to 43 ps longer, and the hold and setup figures followed
the tree.


4 Release 2.1
=============

The hold and SLVT fixes of sections 1.3 and 2.3 were tried together in the
release 2.1 flow (``-skip_vt_swap`` for setup repair and the router's
missed-only hold setting, in the clock tree and global route stages). On
the 2.1 placement the top then missed setup by 342.6 ps at SS, at the
normalizer gate's enable, and hold by 9.8 ps at FF, on ``tile_count[21]``
to ``s_axil_rdata[21]`` (router's final report), so the release keeps the
release 2.0 repair. The two fixes remain those to take into a later
release, with the test modes loaded in the hold repair and with a setup
repair that can swap thresholds on the gate's enable path alone.

5 Not Checked
=============

No sign-off ran on the trial layouts. The trials were judged by the
router's final reports and by the project's flat timing in the modes
listed, not by the isolation runs or a whole sign-off. The port hold budget
of section 1.3 was not tried. The SLVT path table rests on one worst path
per cell. The path, clock arrival and per-cell figures of sections 1.2, 2.2
and 3 come from timing queries of the router on the final databases, which
no project script holds.
