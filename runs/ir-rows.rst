.. ============================================================================
.. ir-rows.rst    Tile power by row and the top's IR drop
.. ============================================================================

===================================
ir-rows: Tile Power by Row and IR
===================================

1 Tile Rows
===========

The top's IR analysis counted every tile at 7.81 mW, the workload power of
``u_tile0``. The tile's power and IR checks were run once for each tile row
by ``make power-rows`` (``scripts/tile_row_power.py``) on the layouts of run
record tile-signoff, each with the top's workload seen at that row's
instance. The rows are listed below.

=========  ==============  ===============  ===============
Row        Power (mW)      Tile VDD drop    Tile VSS drop
=========  ==============  ===============  ===============
u_tile0    7.815           0.296%           0.352%
u_tile1    7.815           0.296%           0.352%
u_tile2    7.817           0.296%           0.352%
u_tile3    7.825           0.296%           0.352%
u_tile4    7.819           0.295%           0.352%
u_tile5    7.809           0.295%           0.352%
u_tile6    7.810           0.295%           0.352%
u_tile7    7.803           0.295%           0.352%
=========  ==============  ===============  ===============

Row 3 is the most active, 0.13% above row 0, so ``macro_mw.ssr_tile`` is
now 7.825 mW. The power-rows target fails when the top counts less than the
highest row.

2 Top IR Drop
=============

The top's power and IR checks were run again with that figure
(``signoff run signoff/ssr_top.toml --only power,ir``). The drops before and
after are given below.

==========  ==============  ==============
Net         7.81 mW a tile  7.825 mW a tile
==========  ==============  ==============
VDD         1.610%          1.610%
VDD_SPLAT   1.152%          1.154%
VSS         1.737%          1.740%
Top power   70.95 mW        71.07 mW
==========  ==============  ==============

3 Combined Drop
===============

The tile's drop and the top's drop add on the switched rail and on ground.
Each rail's combined worst drop is the sum of the two worst figures, which
lie at different places, so the sum is an upper bound. Static drop scales
with current, so the drop at 1.25 times the workload power is 1.25 times
that at the workload. The target is 3% at 1.25 times the workload power.

==========  ============  ============  ============  ===============
Rail        Tile share    Top share     Workload      1.25 x workload
==========  ============  ============  ============  ===============
VDD         none          1.610%        1.610%        2.01%
VDD_SPLAT   0.296%        1.154%        1.450%        1.81%
VSS         0.352%        1.740%        2.092%        2.62%
==========  ============  ============  ============  ===============

Every rail is within 3%.

4 Not Checked
=============

The tile power at the top is still taken at the tile's supply pins, not
spread over its cells, so the top's VDD_SPLAT and VSS figures remain
estimates. Glitch power is left out, because the activity comes from a run
without cell delays.
