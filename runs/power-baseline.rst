.. ============================================================================
.. power-baseline.rst    Release 1.2 power by group and register loads
.. ============================================================================

=============================================
power-baseline: Power by Group and Loads
=============================================

Release 1.2 spends most of its power on clocks. This record splits the
sign-off's workload power of the tile and the top by unit and by group, and
gives the share of workload cycles in which each register group loads a new
value. It is the baseline of the clock gating of release 2.0 (Pitcairn-SSR
Specification, section 12).

1 Runs
======

The figures come from the release 1.2 sign-off runs ``build/so_tile`` (tile)
and ``build/so_scan`` (top with the test mode ECO), both of commit 1e3e257,
and their final netlists (``build/ssr_tile/final.v`` and
``build/eco_scan/ssr_top/final.v``). No layout or sign-off check was run
again. ``scripts/power_groups.py``, in the version of this record and run
from commit 769c099, read each run folder and wrote the tables below. Its
output for the two runs ends as follows.

.. code-block:: text

   power_mw 7.8147 macro_power_mw 0.0000 own 7.8147 sta annotated 7.8147 with tiles 7.8147
   clock cycles per ns clk 0.99976, workload 8181.0 ns
   POWER GROUPS PASS
   power_mw 71.0727 macro_power_mw 62.6000 own 8.4727 sta annotated 8.4727 with tiles 71.0727
   clock cycles per ns clk_core 1.00000, clk_cfg 0.50000, workload 2044.0 ns
   POWER GROUPS PASS

Every figure is at TT with the activity of the workload test, as in the
sign-off's power check. The two levels count different windows. The tile
counts its whole run of 8,181 ns, which holds both passes and the flush.
The top counts pass 2 alone, from 3,698.5 ns to 5,742.5 ns (2,044 cycles of
clk_core), the window that sizes the IR drop. The power check of each run
reports these lines.

.. code-block:: text

   power annotated pass 100 % (at least 95), of 84251 pins
   power total pass 7.815 mW on the run test=workload, mode func, corner TT
   power annotated pass 100 % (at least 95), of 73833 pins
   power total pass 71.07 mW on the run test=workload, mode func_on, corner TT
     note: activity is counted from 3698.5 to 5742.5 ns of the run's 8203
     note: the power of ssr_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

2 Method
========

Each cell is put in one group by its place in the netlist:

* ``clock_tree``: every cell that drives a net reached forward from a clock
  source of the mode (buffers, inverters, clock muxes and clock gates
  through their clock pin).
* ``reg_clock``: the part of each register's internal power that its clock
  pin causes.
* ``reg_data``: the rest of each register's internal power and the
  switching power of its output net.
* ``comb``: internal and switching power of every other cell.
* ``leakage``: leakage of every cell.

Every figure but the split of register power is the sign-off's own, per
instance, from the run's power table. For the split, OpenSTA reads the
run's libraries, netlist, TT parasitics, port loads and activity, and
computes each register's internal power twice: once as annotated and once
with the density of every pin but CLK set to 0, each pin keeping its duty.
The sign-off's internal power of the register is divided in the ratio of the
two. OpenSTA's annotated total matches the sign-off's table to within 0.1 nW
at both levels. The clock tree group agrees with the sign-off's own clock
power figure (1.381 mW at the tile, 3.871 mW at the top) to within 0.002 mW.

A register belongs to the unit of its hierarchical name. Synthesis
flattens the logic and the layout adds buffers, so every other cell takes
the unit of the registers that its forward cone reaches at a D pin (clock
cells at a CLK pin). A cell whose cone reaches registers of two units is
counted as shared. A cell that reaches no register data pin (the scan
enable tree, scan input buffers and buffers on port nets) is counted as
none. Fill, tap and decap cells are counted apart and take no power.

The script fails when a file is missing, a line of the activity or power
table does not parse, a register has no output or clock activity, a clock
gate falls outside the clock tree, or the total differs from the report's
power by more than 1%. It was seen to fail on a copy of the tile run with
one activity line cut short, on one cut off after 60,000 lines and on one
that lacks the QN pin of a single register (paths shortened below).

.. code-block:: text

   POWER GROUPS FAIL .../activity/activity.tcl:5000: cannot parse: set "::so::activity(u_accum.near\[0\]\[0\].QN)" {1.2e+07}
   POWER GROUPS FAIL .../activity/activity.tcl: no closing loop, the file is cut short
   POWER GROUPS FAIL 1 registers without output or clock activity, first u_accum.near[3][1]$_SDFFE_PP1P_

3 Tile Power
============

The tile's power by unit and group is listed below in mW.

=============  ==========  =========  ========  =======  =======  =======  =========
Unit           Clock tree  Reg clock  Reg data  Comb     Leakage  Total    Registers
=============  ==========  =========  ========  =======  =======  =======  =========
u_accum        0.388       1.633      0.021     0.588    0.005    2.635    1,404
g_lane[0]      0.000       0.410      0.169     0.839    0.007    1.425    362
g_lane[1]      0.051       0.412      0.170     0.846    0.008    1.487    362
u_input        0.105       0.651      0.173     0.308    0.004    1.242    568
reset_n_q      0.000       0.001      0.000     0.000    0.000    0.001    1
shared         0.836       0.000      0.000     0.175    0.004    1.015    0
none           0.000       0.000      0.000     0.008    0.002    0.010    0
Total          1.381       3.107      0.532     2.764    0.030    7.815    2,697
=============  ==========  =========  ========  =======  =======  =======  =========

The clock costs 4.488 mW, 57% of the tile. Its 76 tree cells take 1.381 mW
and the register clock pins 3.107 mW. Of the tree cells, 45 clock registers
of more than one unit and are counted as shared. The accumulators take 1.633 mW
at their clock pins and 0.021 mW for their data.

4 Top Power
===========

The top's own power by unit and group in pass 2 is listed below in mW. The
eight clamps and the two clock muxes take less than 0.5 uW together and are
left out.

===================  ==========  =========  ========  =======  =======  =======  =========
Unit                 Clock tree  Reg clock  Reg data  Comb     Leakage  Total    Registers
===================  ==========  =========  ========  =======  =======  =======  =========
u_normalizer         1.899       1.588      0.000     0.000    0.018    3.505    1,307
u_spine              0.120       0.315      0.133     0.753    0.000    1.321    272
u_input              0.190       0.367      0.108     0.193    0.000    0.858    324
u_return_merge       0.142       0.378      0.000     0.000    0.002    0.522    312
u_control            0.263       0.065      0.002     0.004    0.001    0.334    96
u_pixel_output       0.091       0.159      0.000     0.000    0.001    0.250    131
u_flush              0.061       0.119      0.000     0.001    0.000    0.180    98
reset synchronizers  0.006       0.007      0.000     0.000    0.000    0.013    8
tile ports           0.108       0.000      0.000     0.011    0.000    0.119    0
output ports         0.000       0.000      0.000     0.002    0.000    0.002    0
shared               0.991       0.000      0.000     0.003    0.000    0.994    0
none                 0.000       0.000      0.000     0.374    0.002    0.375    0
Total                3.870       2.998      0.242     1.339    0.024    8.473    2,548
===================  ==========  =========  ========  =======  =======  =======  =========

The clock costs 6.868 mW, 81% of the top's own power. The normalizer alone
takes 3.487 mW of it, in 187 tree cells and at 1,307 register clock pins,
and its data costs nothing in pass 2. The tile ports row holds the tile
clock gate (``u_tile_clock_gate.u_icg``) with the buffers behind it, and the
cells that drive only tile inputs.

The top with its tiles is listed below. Each tile is counted at 7.825 mW,
the most active tile row of run record ir-rows, so the total is an
estimate.

======================  ==========
Part                    Power (mW)
======================  ==========
Top, own                8.473
Tiles, 8 x 7.825        62.600
Top with its tiles      71.073
======================  ==========

5 Register Loads
================

A register loads a new value in a cycle when its output changes. The load
fraction of a group is the output pin's transitions per cycle of its clock,
averaged over the group's registers. It is read from the activity that the
sign-off computed for the power check (``activity/activity.tcl``), which
gives each pin's transition density per second and its duty over the same
window as the power figure. The clock port's own density sets the cycles
(1.99951e9 transitions per second at the tile, 0.99976 cycles per ns).
The never column is the share of the group's registers whose output does
not change in the window. The registers of ``u_control`` count cycles of
clk_cfg, and all others cycles of clk or clk_core.

The tile's groups are listed below.

=====================  =========  =============  =======  ===============
Group                  Registers  Load fraction  Never    Reg clock (mW)
=====================  =========  =============  =======  ===============
u_accum near and sums  1,248      0.68%          16.7%    1.438
u_accum read_data      156        0.42%          16.7%    0.195
g_lane[*] dx1          26         19.9%          0.0%     0.033
g_lane[*] pipeline     698        20.0%          5.4%     0.789
u_input                568        13.9%          4.9%     0.651
reset_n_q              1          0.01%          0.0%     0.001
=====================  =========  =============  =======  ===============

The near and sum group holds ``near``, ``wsum``, ``dsum``, ``nsum`` and
``csum`` of every pixel. The pipeline group holds every lane register but
``dx1``.

The top's groups in pass 2 are listed below. The beat group holds
``beat_q`` and ``beat_pass2_q``, and the trunk group the four ``trunk_``
registers.

=====================  =========  =============  =======  ===============
Group                  Registers  Load fraction  Never    Reg clock (mW)
=====================  =========  =============  =======  ===============
u_normalizer           1,307      0.00%          100%     1.588
u_input beat           177        11.3%          4.5%     0.197
u_input trunk          124        28.5%          4.8%     0.143
u_input other          23         13.0%          73.9%    0.027
u_spine                272        25.9%          13.2%    0.315
u_return_merge         312        0.00%          100%     0.378
u_pixel_output         131        0.00%          100%     0.159
u_control              96         1.56%          97.9%    0.065
u_flush                98         0.00%          99.0%    0.119
reset synchronizers    8          0.00%          100%     0.007
=====================  =========  =============  =======  ===============

One flush register changes in the window, too rarely to show in the load
fraction.

6 Clock Gating
==============

The groups that hold their value most are the tile's accumulators and the
top's flush path. The accumulators' near and sum registers load in 0.68% of
cycles and the read register in 0.42%, yet their clock pins take 1.633 mW,
21% of the tile. The read register has no enable in the RTL, so a gate for
it would need one of its own. In pass 2 the normalizer, return merge, pixel
output and flush registers never load, because the flush does not run in
that window. Their clock pins take 2.244 mW, and the normalizer's tree cells
a further 1.899 mW. The control registers hold too, but take only 0.065 mW.
The lanes, the spine and the top's trunk load in 20% to 28% of cycles, and
the top's beat register and the tile's input in 11% to 14%.

A gate can save at most the clock-pin power of its registers in the
cycles in which it is shut, and the power of the tree cells behind it. It
also costs its own power, its enable logic and the hold buffers that its
delay brings. Neither side is estimated in this record.

7 Not Checked
=============

The split of register power into clock and data rests on OpenSTA's
Liberty tables with the data pins held, not on a figure of the sign-off,
and is an estimate. A load of an equal value does not change the output
and is not counted, so the load fraction is a lower bound on the share of
cycles in which a register's enable is asserted. The top's activity covers
pass 2 alone, so the load of its flush path over a whole screen tile was
not measured. Glitch power is left out, because the activity comes from a
run without cell delays.
