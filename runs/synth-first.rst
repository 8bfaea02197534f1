.. ============================================================================
.. synth-first.rst    First synthesis of both levels at full size
.. ============================================================================

======================
synth-first: Synthesis
======================

Both levels were synthesized at full size from commit ``f0e2282`` at SS with
the func and func_on constraints, with the tile as a black box at the top. The
tile was also synthesized at LANES = 1 from a copy of the package, to choose
the lane count. Slack is the synthesis estimate of the layout (wires, clock
tree and port buffers) and, in brackets, OpenSTA's figure at SS with derates,
ideal clocks and no wires.

The counts are listed below.

=====================  ========  =========  ===========  ======  =================
Design                 Cells     Registers  Area (um2)   SLVT    Setup slack (ps)
=====================  ========  =========  ===========  ======  =================
ssr_tile, LANES = 2    17,978    2,696      2,597.3      16.0%   0 (-41.6)
ssr_tile, LANES = 1    13,433    2,340      1,959.1      12.2%   +5 (-30.7)
ssr_top, own cells     12,199    2,111      1,680.9      8.0%    +3 (+81.2)
=====================  ========  =========  ===========  ======  =================

LANES = 2 comes nearer the plan's 23,000 cells a tile and halves the slot, so
LANES is 2. The eight tiles and the top then hold about 156,000 cells before
scan, clock tree and repair, against the plan's 199,000 placed instances.
Every netlist was proved equal to its RTL by the equivalence checker, with the
tiles compared at their pins at the top.

The tightest paths are inside the tile lanes (the conic products of stage 3)
and the top's reciprocal. Neither level has margin left at synthesis, so the
first placement decides whether the pipeline needs another cut.
