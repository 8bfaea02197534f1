.. ============================================================================
.. top-place-first.rst    First placement of the top with the tile abstract
.. ============================================================================

====================================
top-place-first: Top Trial Placement
====================================

The top netlist of commit ``f0e2282`` (SPINE_STAGES = 0, flat return OR) was
placed on the planned floorplan with the tile abstract from the first tile
placement, and routed globally. The picture is ``runs/img/top-place-first.png``.

The figures are listed below.

=================================  ==========================================
Item                               Result
=================================  ==========================================
Die                                405.1 x 114.2 um, aspect 3.55
Spine channel, column channels     11.61 um, 4.05 um
West block, east block             6.80 um at 31.9%, 20.25 um at 53.5%
Setup at SS, global placement      WNS -215 ps, TNS -6.3 ns
Setup at SS, detailed placement    WNS -429 ps, TNS -43.0 ns
Setup at SS, trial global route    WNS -923 ps
Global route overflow              254,663 on 131,905 gcell edges
Spine M4 and M6 use                32% west, 71-74% at columns 1 and 2,
                                   100-150% in the east half
=================================  ==========================================

Two causes were read from the paths and the congestion map. The broadcast
from the trunk register to the far tiles, about 330 um, was repaired with long
chains of small buffers at about 1.5 ns. The return, synthesized as one OR of
eight 156-bit buses, was placed as a tree near the east block, so all eight
buses ran along the east half of the spine.

The fix, in commit ``c15c117``, sets SPINE_STAGES to 1, with one broadcast
copy and one return register in each half of the spine, and builds the return
from kit-cell OR stages, one at each column, so that one bus runs along the
spine. Both latencies stay within the specification (13 and 9 cycles). Fences
of the clamps at their tiles and of the east register in the east block were
tried first and made the overflow worse (up to 166% and 179%).
