.. ============================================================================
.. top-place-spine.rst    Top placement with mid-spine registers
.. ============================================================================

=======================================
top-place-spine: Top Placement and Tree
=======================================

The top netlist of commit ``c15c117`` (SPINE_STAGES = 1, column OR chain) was
taken through the floorplan, grid, scan, placement and a trial global route
with the abstract of the routed tile, then through a trial clock tree and
global route. Timing is at SS in func_on. The pictures are
``build/ssr_top/6_detail_place.png`` and, for the spine,
``runs/img/top-place-spine.png``.

Four causes were found in turn and fixed in the layout scripts.

* The scan swap makes every flop a new instance, which joins no group, so
  2,109 flops left the fences. The normalizer spread along the east half of
  the spine and the pixel port registers stood in the west block. The
  floorplan now writes the region members, and placement restores them.
* The timing-driven placer, the port buffers and repair put new cells in
  their driver's group or in none, and legalization then dragged them across
  the die (one buffer of the TLAST path moved 378 um into the west block).
  Each new cell now takes the group of the fence that holds it, and each new
  clock buffer the group of its loads.
* Slew repair built the broadcast, the return and the clamp enable as chains
  of BUFx2 at about 2 ps/um. Timing repair now runs at global placement, and
  the enable, which synthesis had split into four copies, is rebuilt as one
  tree of a buffer a tile and a buffer a half from the middle of the spine.
* Columns 1 and 3 stood half an M5 pitch off the top's tracks, so the router
  found no access to 1,224 tile pins. The column pitch is now a whole number
  of M5 pitches and every tile is snapped onto the tracks.

The spine cells are fixed by script before global placement: each clamp at
its tile pin, each column's OR in the middle rows under its bit, each
broadcast copy over the input pins of the west column of its half, the west
return register at the channel between columns 1 and 2, and the east return
and east registers at the east end.

The figures of the main runs are listed below. Slacks are in ps, and the
spine figure is the worst cut of M4 and M6 together.

================================  ==========  ==========  ==========  ========  ======
Run                               Placed WNS  Placed TNS  Route WNS   Overflow  Spine
================================  ==========  ==========  ==========  ========  ======
Old scripts on the new netlist    -520        -38,504     -802        229,643   147%
Regions restored, spine fixed     -425        -3,912      -539        521       83%
Repair at global placement        -403        -10,622     -551        342       73%
New cells kept in their fences    -258        -3,847      -146        0         74%
On tracks, enable tree merged     -256        -549        -58         0         72%
================================  ==========  ==========  ==========  ========  ======

The last run's remaining misses on clk_core come from three paths.

* ``u_input.beat_q[*]`` to ``scan_out[32]``, -256 ps, and ``scan_in[35]``
  into the clk_cfg chain. The functional constraints time the top's own
  chain ports at 400 ps while the architecture puts these pins on the south
  edge, east half, far from the west block's flops.
* ``s_axil_wvalid`` to ``u_control.rail_lost``, -58 ps. The RAIL_LOST clear is
  decoded from the AXI4-Lite inputs straight into a clk_core register, which
  leaves 70 ps after the 900 ps input budget, although ``cfg_edge_next``
  holds the clear to the second core cycle of the clk_cfg period.
* ``u_normalizer.u_recip.recip[*]`` to ``color_low``, -10 ps.

With the scan ports out of the functional modes and a two-cycle path from
clk_cfg to ``rail_lost`` (a trial SDC outside the project), placed WNS is
-10 ps and TNS -20 ps, and after the tree 0.

The spine stays above 70% at the channels between columns 0 and 1 (M4 73%,
M6 65%) and columns 2 and 3 (M4 78%, M6 64%), with no overflow. There the
second broadcast copy's bus and the return overlap whatever the placement,
because each tile's input pins lie west of its output pins. A scratch copy
of the RTL in which the east copy loads from the west copy and the west
return register feeds column 2's OR (spine_east_q removed, both latencies
unchanged) placed at 61% at worst.

The trial tree balanced the tile pins about 75 ps ahead of the top's
registers for the tiles' own 112 to 164 ps. clk_core spans 321 to 469 ps and
clk_cfg only 155 to 160 ps, and hold repair added 405 buffers, mostly on
transfers between the two. Global routing after the tree failed with 8,071
of overflow at the east end of the spine: 940 nets must cross x = 361 um
against 678 tracks, where the east return and east registers, column 3's
clamps and ORs and their clock leaves crowd the spine. The scratch RTL above
routed globally without overflow after its tree.

Hold at FF, the func_off and shift modes, the grid's IR drop with the new
cells and detailed routing were not checked. The early sign-off run on the
placed DEF fails to read the tile, because the top's sign-off configuration
has no macro entry for it.
