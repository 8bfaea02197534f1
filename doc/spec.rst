.. ============================================================================
.. spec.rst    Pitcairn-SSR implementation plan and derived sizes
.. ============================================================================

==========================
Pitcairn-SSR Specification
==========================

1 Design
========

Pitcairn-SSR is the surfel splat renderer partition of a 3D-mapping SoC, built
in ASAP7 at 1.0 GHz. It renders 8x8-pixel screen tiles in two passes over a
surfel list that the upstream binner replays. Pass 1 keeps the nearest covered
depth of each pixel. Pass 2 adds confidence-weighted depth, normal and color
terms from the surfels that lie in a depth band behind that nearest depth. A
flush then reads each pixel, normalizes it by the reciprocal of its weight sum
and streams it east.

The partition has two levels and no memory macros. The top, ``ssr_top``, runs
on the always-on supply VDD. Eight copies of the hardened tile ``ssr_tile``
(``u_tile0`` to ``u_tile7``) run on the switched supply VDD_SPLAT. Tile ``r``
owns pixel row ``r`` of the screen tile and its accumulators. Data flows west
to east: surfels enter at the west edge, are broadcast along the spine to all
eight tiles, are accumulated in flip-flops, and at flush return through clamps
to the east block, which normalizes them and drives them out of the east edge.

Ports, formats, registers and behaviour are given in the Pitcairn-SSR
Interface Specification. This document gives the implementation: units,
pipeline, clocks, power, floorplan, test and the derived sizes and margins.

2 Units
=======

The units and their share of the cells are listed below. The cell figures are
those of the first synthesis at full size (run record synth-first).

=======  ===================  ================================================
Level    Module               Function
=======  ===================  ================================================
top      ssr_surfel_input     AXI4-Stream slave, TREADY slot timer, marker
                              decode, band latch, trunk register with the beat
                              and command mux in front
top      ssr_spine            broadcast registers, the west half's copy
                              feeding the east half's
top      ssr_flush_seq        64 read-and-clear commands, valid, TUSER and
                              TLAST delay line, TILE_COUNT
top      ssr_clamp            clamp-low AND gates at the tile pins
top      ssr_merge_column     OR of one column's two clamped tile outputs and
                              the return from the west, kit cells
top      ssr_return_merge     column chain, mid-spine registers, east register
top      ssr_normalizer       reciprocal by table and Newton step, seven
                              products, clamps and pack
top      ssr_pixel_output     AXI4-Stream master register
top      ssr_control          AXI4-Lite slave, power-good synchronizer,
                              RAIL_LOST, tile reset and clamp enable
top      wrappers             clock mux, clock gate, synchronizer, reset
                              synchronizer
tile     ssr_tile_lane        offsets, quadratic form, exponential table,
                              depth plane, band test, weight and term products
tile     ssr_tile_accum       8 pixels of 156-bit accumulators, one update
                              port per lane, one read-and-clear port
=======  ===================  ================================================

3 Pipeline and Latency
======================

A surfel occupies a lane for P = 8 / L cycles, one pixel a cycle, so the input
accepts one surfel every P cycles. The input register captures the beat at
the accepting edge, and the trunk register follows it, with the mux of the
geometry beat, the attribute beat and the flush commands in front.
The geometry beat (120 bits) goes first and the attributes (56 bits) follow
one cycle later, since no lane stage needs them before the weight stage. This
halves the broadcast width against a single 176-bit beat.

The latency of a surfel from its accepting edge to its last update is counted
below. The specification's limit is 16 cycles.

==================================  ======  ====================
Stage                               L = 1   L = 2
==================================  ======  ====================
Trunk register                      1       1
Spine registers, rows 0-3 / 4-7     0       1 / 2
Tile input register                 1       1
Lane stages before the update       6       6
Accumulator update                  1       1
Stepping to the lane's last pixel   7       3
Total                               16      13 / 14
==================================  ======  ====================

The latency of a pixel from the tile output register to the pixel port is
counted below. The specification's limit is 14 cycles.

=========================================  ======  ====================
Stage                                      L = 1   L = 2
=========================================  ======  ====================
Tile output register to east register      1       2 / 1 (rows 0-3 / 4-7)
Mantissa and table                         1       1
Newton step                                2       2
Products                                   2       2
Clamp, pack and port register              2       2
Total                                      8       9 / 8
=========================================  ======  ====================

At L = 1 the first budget has no spare cycle, so a mid-spine register is
allowed only at L = 2. The tile's latency assertion fails at L = 1 with
S = 1. The design uses L = 2 with S = 1 (section 9).

The band test of pass 2 and the depth offset need the stored nearest depth.
Pass 2 never writes it, and the previous update of a pixel in the same lane
lies at least P cycles earlier, so the lane reads it two stages ahead of its
update stage. This keeps the subtract, the compare and the weight-offset
product out of the one-cycle accumulator loop, which then holds only the adder
and the write-back mux.

4 Clocks and Resets
===================

The clocks are listed below. clk_cfg arrives on its own port with its rising
edges aligned to every other clk_core edge. The constraints define it as a
generated clock of clk_core at that port, so paths between the two domains are
timed as synchronous.

=========  ========  ==========================================================
Clock      Period    Use
=========  ========  ==========================================================
clk_core   1000 ps   datapath, control, tiles (through one clock gate)
clk_cfg    2000 ps   AXI4-Lite registers
test_clk   10 ns     scan shift, replaces both clocks at the roots by muxes
=========  ========  ==========================================================

Uncertainty is 30 ps for setup and 8 ps for hold, with 5% derates early and
late on cells and nets. Setup is closed at SS (0.63 V, 100 C) and hold at SS
and FF, in the modes func_on, func_off and shift at the top and func and shift
in the tile. A tile that is off is not timed.

Every functional flip-flop resets synchronously or loads in every cycle,
because ASAP7 scan flip-flops have no asynchronous reset and the isolation
simulation needs every top flop to become known. The reset synchronizers are
the only flip-flops with an asynchronous clear, and they stay out of the scan
chains.

5 Power Intent
==============

Two power domains share VSS. PD_TOP holds the top on VDD. PD_SPLAT holds the
eight tiles on VDD_SPLAT, which the SoC's PMIC switches off while mapping is
idle. ASAP7 has no isolation cells, so every tile output bit, scan outputs
included, passes a clamp-low AND gate in the top, placed at the tile pin.
Inputs into the tiles need no clamp. No top control signal is taken from a
tile output, so an unknown at a clamp input can reach only pixel data, and
that only while the clamps are open.

6 Floorplan
===========

6.1 Derivation
--------------

The outline was derived from the synthesized area of the frozen RTL and is
now fixed in the layout settings, so that a change of synthesis moves neither
the tile's pins nor the top's outline. The tile core holds the synthesized
cell area at 57.5%, so that the taps bring the floorplan to the 58% starting
utilization. Scan flip-flops, the clock tree and repair then bring the routed
tile to 65.6%. The top's two logic regions, the west block and the east
block, hold their cell area at 54% or less. The west block is set by its 99
control pins rather than its cells. The spine channel and the column
channels are at most 12 um wide. The top's cells in the channels (spine
registers, clamps, return merge) are counted apart from the logic regions.

The floorplan stage of each level prints what its netlist would need beside
the fixed sizes, and reports the utilization and channel widths that the
fixed outline gives. The floorplan check fails when the report exceeds a
target or the die differs from the fixed one.

The fixed sizes are listed below, with the utilization that the frozen RTL
and release 2.3 give at the floorplan. The clock gates of release 2.0 and
the ABORTED logic raise the synthesized area, so release 2.3 synthesizes
both levels with a wider search (section 15.2).

====================  ========================================  ===========
Region                Size (um)                                 Release 2.3
====================  ========================================  ===========
Tile die              91.206 x 50.760 (core 90.126 x 49.680)
Tile core             57.9% with taps                           57.1%
West block            6.804 wide, 32.1%                         32.5%
East block            20.466 wide, 53.5%                        53.9%
Spine channel         11.610 high
Column channels       4.026 wide
Tile columns          6.804, 102.036, 197.268 and
                      292.500 from the core's west edge
Top die               405.300 x 114.210 (46,289 um2)
Top core              404.220 x 113.130 (45,726 um2)
====================  ========================================  ===========

The spine carries the broadcast (136 wires with the band) and the return
(156 wires), about 300 in all with the reset and the clamp enable. A 12 um channel offers
250 M4 tracks at 48 nm and 187 M6 tracks at 64 nm, 437 in all, so the spine
uses about 68% of them. M2 is left to the channel's cells.

6.2 Placement
-------------

The tiles form two rows of four along the horizontal spine. Tile rows 0 to 7
go west to east by column, even rows south and odd rows north, so each column
holds one pair. The south row is placed R0 with its pin edge facing north.
The north row is mirrored (MX) so that its pin edge faces south. The surfel
input and control sit in the west block beside the west-edge pins, and the
normalizer and pixel output in the east block beside the east-edge pins. The
AXI4-Lite and rail pins lie at the west end of the south edge, next to the
control logic. Each tile's four chain ports lie on the die edge beyond that
tile and reach its spine-edge pins over the tile on M7, so no scan wire runs
along the spine.

6.3 Layers and Bumps
--------------------

The tiles route signals on M1 to M5 and keep M6 for their grid, with their
supply pins on M6. The top routes signals on M1 to M7, and over the tiles on
M7 only. M8 and M9 carry VDD, VDD_SPLAT and VSS. Bumps lie on a 40 um grid
over the whole die, in three rows of ten. The rows over the tiles carry 13
VDD_SPLAT and 7 VSS bumps (7 and 3 in the south row, 6 and 4 in the north
row, where one more VSS bump held the ground drop under its share), and the
row over the spine carries VDD at both ends and the centre and VSS
elsewhere. Each bump feeds the grid at points on the straps
under its pad, and the IR analysis takes those points as its sources.

7 Test
======

Each tile has four scan chains and the top has four, 36 in all. Tile row
``r``'s chain ``c`` uses ``scan_in[4r+c]`` and ``scan_out[4r+c]``, and the top
uses 32 to 35. The top keeps clk_core and clk_cfg flip-flops on separate
chains. Chains never cross a power domain. Flip-flops are swapped to scan
flip-flops after the floorplan and stitched by location after the first global
placement. ASAP7's scan flip-flop has only an inverted output, so the chains
invert at every stage, which the shift simulation allows for.

8 Budgets
=========

The static IR target is 3% at 1.25 times the power of the sustained pass-2
workload. Static drop scales with current, so the drop at the workload power
is held to 3% / 1.25 = 2.4%. The drops of the two levels add, so the tile
keeps 0.4% (its grid from the M6 pins down) and the top 2.0% (bumps to the
tile pins and to its own cells).

The cell ceilings are twice the estimates: 46,000 a tile and 30,000 at the
top. The SLVT share is at most 32% of cells at each level.

9 Sizing Decisions
==================

The first synthesis at full size gave 17,978 cells a tile at L = 2 and 13,433
at L = 1 (run record synth-first). L = 2 comes nearer the 23,000-cell
estimate and halves the slot, so LANES is 2.

The first top placement showed the broadcast to the far tiles, about 330 um
from the trunk, repaired with long buffer chains at about 1.5 ns, and the
return, synthesized as one flat OR of eight buses, crowding the east half of
the spine to 100 to 150% of its M4 and M6 tracks (run record
top-place-first). SPINE_STAGES is therefore 1, which L = 2 allows within both latency
limits. The return OR is built from kit cells, one stage at each column, so
that a single 156-bit bus runs along the spine.

With one broadcast copy for each half fed from the trunk and the return
registered at the end of each half, placement left the two buses overlapping
in the channels between columns at 72 to 74% of the tracks, and the east end
of the spine overflowed after the clock tree (run record
top-place-spine). The broadcast copies are therefore chained, west
half then east half, and the east half's return joins the chain after the
west half's register. The east tiles see every beat one edge later and
return one edge sooner, so the round trip is the same for every row, and the
latencies are 13 or 14 cycles to the last update and 9 or 8 cycles from the
tile to the port.

9.1 Planned Size
----------------

The first plan estimated about 23,000 cells a tile and 15,000 at the top,
199,000 placed instances in all. At LANES = 2, its upper limit, the frozen
RTL places 19,278 instances a tile and 21,135 at the top, not counting taps
and the tiles themselves (sign-off runs tile-signoff and top-signoff). The
planned size of the partition is therefore 8 x 19,278 + 21,135 = 175,359
placed instances. The cell ceilings of section 8 stay at twice the first
estimates.

The units whose synthesized cells differ from the estimate by more than 10%
are listed below. The counts come from the frozen netlists by
``scripts/unit_cells.py``, in which every unnamed cell joins the unit of the
register that it drives.

=======================  ========  ============  ================================
Unit                     Planned   Synthesized   Difference
=======================  ========  ============  ================================
tile lanes (two)         16,000    9,153         the lane products map in about
                                                 4,600 cells a lane
tile input and control   1,000     2,782         the input also holds the
                                                 surfel terms of lane stage 1
                                                 for the whole slot
tile accumulators        5,000     5,732         156 bits a pixel, not about 140
top control and resets   1,200     467           the registers of the
                                                 Interface Specification,
                                                 section 7, need fewer cells
                                                 than the estimate allowed
top pixel output         300       512           the normalizer's last pack
                                                 stage drives the output
                                                 register and counts here
top flush sequencer      200       306           TILE_COUNT is 32 bits
top spine                600       680           one chained copy a half
=======================  ========  ============  ================================

The tile then totals 17,740 synthesized cells against 22,000, and the top
13,505 against 14,700. Layout adds 1,538 cells a tile (port buffers, hold
buffers, clock tree and repair) and 7,630 at the top, of which about 5,560
are repeaters on the spine and the long port nets, 1,168 hold buffers, 431
clock buffers and 420 port buffers.


10 STATUS.IDLE Change
=====================

Release 1.1 adds STATUS.IDLE (Interface Specification, section 7.1) to the
signed-off release 1.0. The change is made as an ECO on the routed top, so
the released RTL, layout scripts and constraints stay as they are and still
rebuild release 1.0. The RTL, model and testbench changes are patches that
make applies to a copy. The tile does not change.

10.1 Logic
----------

IDLE summarizes state in the surfel input, the trunk and spine, the tiles,
the return, the normalizer and the pixel output register. Most of that state
lies in the spine and the east block, but none of it has to be read there.
The flush sequencer's flag delay line in the west block is a cycle-exact copy
of each command's trip from the trunk through the spine, the tiles, the
return and the normalizer into the port register, since it already makes
TVALID, TUSER and TLAST. Every command of a flush also follows the last
surfel of its screen tile through the same trunk and spine. IDLE is
therefore combined and registered in the flush sequencer from the registers
below, and no signal crosses the die.

======================  ===================================================
Register                Meaning in the IDLE term
======================  ===================================================
u_input.geom_select_q   a processed surfel was accepted at the last edge
u_flush.open_q (new)    a screen tile is open: set by the register above,
                        cleared once a command is sent
u_flush.cmd_valid       a flush command is being sent
u_flush.valid_line_q    18 flag stages, one for each command in flight from
                        the trunk to the port register
u_flush.idle_q (new)    1 when all of the above are 0, or when the flush
                        sequencer is cleared (core reset, clamps engaged)
======================  ===================================================

The STATUS read multiplexer in ``ssr_control`` takes ``idle_q`` as bit 4.
Both new registers are in the flush sequencer and the read data register is
in the control unit, all three in the west block's fence.

10.2 Timing
-----------

The change makes four groups of register-to-register paths and lengthens a
fifth. No timing exception is needed.

=====================================  ===================  ====================
Path                                   Clocks               Logic
=====================================  ===================  ====================
flag line, command, select to idle_q   clk_core, clk_core   AND tree, OR
select, command, open_q to open_q      clk_core, clk_core   three gates
ISO, RAIL_LOST, ready, core reset to   clk_cfg or clk_core  the released clear,
open_q and idle_q (the clear)          to clk_core          then one gate
idle_q to s_axil_rdata[4]              clk_core, clk_cfg    four gates
read address, ARVALID to rdata[4]      clk_cfg, clk_cfg     one more gate
=====================================  ===================  ====================

clk_cfg is a generated clock of clk_core (section 4), so the path from
``idle_q`` to the read data register is timed as a synchronous transfer, as
the other STATUS bits are. All of these paths stay inside the 6.8 um west
block, so their wire delay is a few picoseconds. The clear is taken from
its first copy in the west fence. The released netlist also carries it
through a buffer chain to the clamp enable register in the middle of the
spine, and a tap there would add a branch of about 150 um.

10.3 ECO
--------

The gate-level change is written in the ECO script rather than copied from
the synthesis of the patched RTL. It has 15 cells and leaves every released
gate in place. It reads released nets at register pins that the script finds
by instance name, at the output of the cfg reset synchronizer, after the
input buffers of ``s_axil_arvalid``, and at the clear, which the script
finds by walking back from the clamp enable register's D pin through the
buffers to their first input. Its two registers take the names that the
synthesis of the patched RTL gives them, so that the equivalence checks pair
them. The changed cells are listed below.

=======================  =====  ==========================================
Function                 Cells  Kit cells
=======================  =====  ==========================================
open_q and idle_q        2      DFFHQNx1
open_q next state        3      INVx1, NAND2x1, AOI21x1
idle_q next state        6      five AND5x1, OR2x2
STATUS bit 4 read term   4      NOR3x1, two AND5x1, AO21x1
=======================  =====  ==========================================

The script removes the filler cells, adds the cells to the west block's
group, puts each at the free site nearest the pins that it joins and
legalizes with every released instance locked. The top does not use the
kit's reduced cells (``*xp*``), so none is added. Each new register's clock
pin joins the leaf net, among those that clock the released ``u_flush`` and
``u_input`` registers, whose driving buffer is nearest. Only these leaves are
candidates, because a clk_cfg leaf or the gated tile clock can stand as near
in the west block. The nets whose pins
changed are rerouted by incremental global and detailed routing, the rows are
refilled, and the script writes its own database, DEF, netlist and SPEF. The
GDS, LEF and timing views are then written as for the release, one corner a
session.

The new registers are not stitched into a scan chain. Stitching them would
reroute a released chain and change the chain lengths that the test program
expects, so the IDLE logic is not tested by scan.

The sign-off configuration of the ECO keeps the release's ports, pin shapes,
pin order, outline and placement (no released cell moved or removed). It does
not keep the netlist, logic or clock tree, which the change alters, nor the
base layers, since new cells take the place of fillers. Filler cells are not
counted as cells. Its goals are derived as follows:

* cells added: at most 24, the 15 cells of the change and up to three buffer
  or delay cells for each of its three new or changed endpoints (open_q,
  idle_q and s_axil_rdata[4]), for hold or slew;
* cells removed and cells moved: 0;
* nets rerouted: recorded. The 15 new nets and the 34 released nets that gain
  or lose a pin make 49. The released ones are the 20 busy terms, the 11
  read terms, the clear, the old D net of ``s_axil_rdata[4]`` and the one
  clock leaf that both registers share.

11 Test Mode Change
===================

Release 1.2 completes the test mode of release 1.1. ``scan_en`` is timed as
the data input that it is, the top's ``scan_en`` gets a buffer at its port
and hold buffers where it needs them, the two IDLE registers are swapped
for scan flip-flops and stitched into a top chain, and a capture simulation
checks the chains, the capture clocking and the test controls on the final
netlists. The top change is an ECO on the routed release 1.1 top. The RTL
does not change, and the tile of release 1.0 is kept.

11.1 scan_en Timing
-------------------

Each level gets a new mode, ``scan_enable``, in its sign-off
configuration, in flat timing and in the hand-off SDC. It is capture mode
with ``scan_en`` left free. Every scan flip-flop then times both its D and
its SI path, and ``scan_en`` is timed to every SE pin on both edges. The
falling edge is the change from shift into capture and the rising edge the
change from capture back into shift. Setup is checked against the next
test_clk edge and hold against the same edge, at SS, TT and FF in the
sign-off and at SS and FF in flat timing. The shift,
capture and functional modes and their files are not changed, so the
release 1.0 and 1.1 flows read exactly the files they read before.

The budget is the chain ports' budget. The table below lists it as the
input delay of ``scan_en``, counted from the mean clock arrival at the
registers.

=======  ========================  =========  ==========================================
Level    Clock on the scan flops   Min, max   Reason
=======  ========================  =========  ==========================================
top      test_clk at both roots    0, 4000    tester window after the rising test_clk edge
tile     test_clk through the top  0, 5000    the top's 4000 plus up to 1000 for the
                                              top's ``scan_en`` buffers ahead of the tile
                                              pin, as for the tile's chain ports
=======  ========================  =========  ==========================================

The tile's minimum of 0 ps leaves out the delay of the top's ``scan_en``
buffers ahead of the tile pin, so the tile is held to a stricter hold check
than it sees at the top. The tile's timing views are written in its
functional mode and carry no ``scan_en`` arcs, so the top's sign-off does
not reach the tile SE pins. Flat timing of the scan_enable mode at SS and FF
covers the whole path from the top's port to every SE pin. ``test_mode``
keeps its case analysis at 1 in this mode. It is static through a test
session and changes only while clk_core, clk_cfg and test_clk are all low,
with both port resets at 1 from before it rises until after it falls. The
shift and capture benches check this rule with an assertion.

11.2 scan_en Buffers
--------------------

The tile's ``scan_en`` port drives two cells of a buffer tree that the
tile's repair built, and the tile meets hold in the new mode without a
change (worst 10.1 ps at FF, an SI path). The release 1.1 top's port drives
two tree buffers and one SE pin, ``u_normalizer.color_high[2][2]``, placed
next to the port. In the sign-off's timing of the new mode that pin misses
hold by 36.7 ps at SS and 30.1 ps at FF, and 10 more SE pins behind the
first tree buffer miss by 4.2 ps at FF. The ECO puts one BUFx4 at the port,
which takes all three loads, so no SE pin remains on the port net. It then
checks the hold slack of every SE pin of the top in the new mode, and puts
a BUFx2 ahead of the pins of a net that fall short of the 10 ps margin, in
up to three rounds. After extraction it checks D, SI and SE of every
flip-flop on a changed net against the margin, or against the release's
slack where that was less, and stops below it. Slew, capacitance and fanout
are checked in the new mode at every corner.

11.3 ECO
--------

``u_flush.open_q`` and ``u_flush.idle_q`` are DFFHQNx1 cells of RVT. Each is
replaced by a new SDFHx1 of RVT (the same drive and threshold voltage) on
the same nets and at the same origin, named ``u_flush.open_q_scan`` and
``u_flush.idle_q_scan``. The database does not swap a master for one with
more pins, and the sign-off pairs cells by name, so with new names each is a
removed and an added cell rather than a moved one. The wider cell is
legalized into free sites next to its old place with every released cell
locked. The equivalence proof reads a copy of the netlist in which the two
take their synthesized names again, since registers are paired by name. Each
swapped register keeps the clk_core leaf rule of section 10.3. Its SE pin
joins the leaf net of the top's ``scan_en`` tree whose driver stands
nearest.

The two registers join one clk_core chain of the top, chain 32, 33 or 34.
Chain 35 is clocked by clk_cfg, and the tile chains lie in the switched
domain. For each link of those chains, from a scan output or buffer to the
next SI pin, the script computes the wire that inserting a register would
add, as the Manhattan distance from the link's driver to the register and
on to the sink minus the old link. It inserts both registers where the sum
is least, in one chain, either one after the other in one link or in two
links. Two added stages keep the inversion count of the chain, so its
output polarity is unchanged. The chain grows from 817 or 818 to 819 or 820
flip-flops. In the build the cheapest links were both in chain 32, which
grows from 817 to 819, so the longest chain has 819 (run record eco-scan).

The goals are derived from the release 1.1 timing as follows, and the
script stops before it passes one:

* cells added: at most 21, the two scan flip-flops, the port buffer, three
  hold buffers for the SE pin on the port net (30 ps at FF, about 12 ps a
  BUFx2), up to three for the other SE net that missed the margin, and up
  to two for each of the four changed SI pins and the two D pins;
* cells removed: at most 2, the two plain registers;
* cells moved: 0;
* nets rerouted: recorded.

The configuration includes the top's limits and every mode of release 1.1
with the new one. It keeps ports, pins, pin order, outline, placement and
the clock tree of the release 1.1 top's final DEF. The except list names the
two registers by pattern (``u_flush.open_q*``, ``u_flush.idle_q*``), so that
it covers the removed plain cells and the added scan cells, in placement and
as sinks of their clock leaf. The ECO netlist is proved equal to the patched
RTL of release 1.1 with ``scan_en`` at 0.

11.4 Capture Simulation
-----------------------

The capture simulation shifts random data, an all-zero and an all-one load
into all 36 chains at test_clk, applies one capture pulse (two for every
fourth random pattern) with ``scan_en`` at 0 and random functional inputs,
strobes the outputs 1 ns before each capture edge, and shifts the result out
while the next load shifts in. The expected response is computed without
the serial path, by an evaluator of the same netlist that reads each cell's
function from the kit's Liberty and starts from the loaded state. It
evaluates the netlist with test_clk low and then high, so each flip-flop
takes a new state only where its own clock pin rises through the clock
tree, the root muxes and the clock gates. Every chain flip-flop must take
exactly one rising edge in each pulse of every pattern, or the evaluator
fails, so a root mux or clock gate that lost its test select cannot pass
as a consistent but empty capture. From release 2.0 the evaluator reads
each integrated clock gate's enable, test pin and latch from the Liberty.
A flip-flop behind a gate that its enable closes in a pattern must keep its
clock still and hold its value instead, and a run in which every gate is
closed in every pulse fails. The simulator does the serial part with
the kit's cell models and compares every unload bit and every strobed
output. The chain order is traced in the netlist from each ``scan_in`` to
its ``scan_out``, and must match the stitch report. It runs on the tile
netlist, on the top netlist with its tiles as stand-ins whose outputs are
random inputs and whose inputs are strobed, and on the top with its eight
tile netlists.

Storage off the chains starts unknown, and an unknown in an expected or
captured bit fails unless the storage is listed below. In release 1.2 the
list is empty. The eight reset synchronizer flip-flops of the top (two with
an asynchronous clear and two plain ones in each domain) are off the chains
and not listed, because ``test_mode`` bypasses them. An unknown from them
at a compared bit therefore fails the check. The tile has no storage off
its chains. For the release 1.1 top, ``u_flush.open_q`` and
``u_flush.idle_q`` were listed, because they were on no chain.

12 Clock Gating
===============

Release 2.0 recovers power by stopping the clock of registers that hold
their value in most cycles. Its function is that of release 1.2: the
STATUS.IDLE patch applied, both IDLE registers on a chain and ``scan_en``
buffered at the top's port. Both levels are implemented anew from the
sources, inside the outlines, pins, pin order and floorplan of release 1.2.
The workload, the clock, the corners and every budget stay as released.
The baseline, power by unit and group and the share of workload cycles in
which each register group loads, is in run record power-baseline.

12.1 Gated Registers
--------------------

The table below lists the gated registers of each level, the enable of
their gate and the gates that result.

=====  ==========================  ===========  ====================================  =====================
Level  Registers                   Flip-flops   Enable of the gate                    Gates
=====  ==========================  ===========  ====================================  =====================
tile   pixel accumulators          1,248/1,404  reset, clear or the pixel's update    from synthesis,
       (near, wsum, dsum, nsum,                 (``near_en``, ``sum_en``)             290 in all,
       csum of each pixel)                                                            4 to 6 flip-flops each
tile   input hold registers        400/568      their load enables
tile   lane ``dx1``                26/724       geometry load or step
top    normalizer pipeline         1,307/1,313  input changed in the last 7 cycles,   ``u_normalizer.u_clock_gate``
                                                a flushed pixel on its way or the
                                                clamps engaged
top    surfel input beat register  177/324      reset or TREADY                       ``u_input.u_beat_clock_gate``
=====  ==========================  ===========  ====================================  =====================

The lane pipelines, the accumulator read register and the top's spine,
return merge, control, flush and pixel output registers load in every
cycle and have no enable, so they stay on the free clock.

The tile's enables are written in its RTL. Synthesis turns each into clock
gates (ICGx1 of RVT) of a few flip-flops and removes the multiplexer that
held the value, with no change to the released RTL. The proof of the tile
netlist reads the hints that synthesis writes. At the top, synthesis finds
no enable that it can take behind the root clock muxes, and the normalizer,
the largest group, has no enable at all. The top's two gates therefore come
from a patch set of their own, ``gating/gating_rtl.patch``, applied to the
copy after the IDLE patches. It instantiates the clock gate wrapper
(ICGx2 of RVT). The beat register keeps its enable in its logic as well, so
its gate changes no value.

12.2 Normalizer Gate
--------------------

Each of the normalizer's six register stages is a function of its input
some cycles back: the reciprocal and the field delay (stages 1 to 4), the
partial products (stage 5) and the sum and scale (stage 6). The gate
compares the input ``east_pixel`` with the first field delay register,
which always holds the previous input, because the clock stops only when
the two are equal. A history of six bits records each cycle's result. The
clock runs while the input differs or any history bit is set, so it stops
only after the input has held for eight samples, one more than the six
stages need. By then every stage holds
the value that a load would give, and each register equals that of the
ungated pipeline in every cycle after the reset. The history is set by the
core reset, so the pipeline runs through the reset and its first six
cycles after it. Two more terms keep the clock running, with no effect on
the values: a registered busy flag of the flush sequencer, set while any
flushed pixel is on its way from the tile read to the pixel port, and the
clamp enable. The isolation runs need them, because an unknown tile output
after a rail loss makes the compare unknown, and in simulation an unknown
enable smears every stage at once where release 1.2 shifted the valid
pixels out first. The flush sequencer gains only the busy output for this.
A core reset of 4 port cycles holds the synchronized reset
for 6 edges, and at power-up the first of them can find the gate closed, so
stage 6 can differ from release 1.2 for one cycle after the release. No
output reads it then, because no pixel is valid. After test mode, the same holds only once core_rst_n has
been asserted again, which the Interface Specification (section 3.1)
requires. A scan load can leave the first field delay register equal to the
input and the history at 0, and without the reset the pipeline would keep
the scan values until the input changes.

12.3 Enable Timing
------------------

A clock gate latches its enable while its clock is low. The enable is
checked for setup at the gate's clock pin, which the clock reaches earlier
than the gate's flip-flops by the gate's own delay and its wire, and is
timed as a clock gating check in every mode. The accumulator's update is
the tile's tightest loop (``wsum <= wsum + weight``). Its enable is decoded
from the lane's update flags and pixel index, which are registers, and from
the clear and the reset. It does not lie on the adder's path, and the
multiplexer that closed the loop in release 1.2 is gone, so the loop gets
shorter. The normalizer's enable is a 156-bit compare and an OR of nine
terms from registers. Its budget is a full cycle less the time by which
the clock reaches the gate ahead of its last register, about 430 ps at SS in
the trial top, which left 100 ps of setup slack at SS (design review,
finding 42). Hold through a gate is checked at its flip-flops, whose clock the
gate delays, and the repair treats them as any other endpoint.

12.4 Test Control
-----------------

Every gate must pass every shift pulse. The tile has no ``test_mode`` pin,
and its pins are frozen, so the SE pin of each tile gate is joined to
``scan_en`` when the flops are swapped for scan flip-flops. In shift every
tile gate is open. In capture each follows its enable, and a flip-flop
behind a closed gate holds its value, as the release 1.2 flip-flop held it
through its multiplexer. The enable logic is then tested by capture like
any other logic. The top's two gates take ``test_mode`` on SE, as the tile
clock gate of release 1.0 does, so they are open in shift and capture. The
normalizer's compare is observed through the first history register, and
only the OR of its terms and the two enable pins are not. The capture simulation
models each gate from the loaded state and fails a chain flip-flop that
misses a pulse while no closed gate stands ahead of it.

12.5 Clock Tree
---------------

At the tile, each gate that drives at most 16 flip-flops and nothing else
is moved to the middle of its flip-flops before the tree is built. A gate
whose flip-flops lie within 10 um of that point drives them directly. One
whose flip-flops lie within 40 um becomes an ICGx3 and drives them
directly, and a gate beyond that gets a tree of its own. The tree is built
on the clock port's net alone and balanced through the gates, which stand
as its sinks. A buffer behind each gate would cost more than the gate
saves, and its delay would put the gated input registers beyond the port
skew bound of 50 ps. At the top, the normalizer and beat gates each drive a
tree that the tree builder balances against the free branches of clk_core.

12.6 Expected Saving
--------------------

The table below gives the power that release 1.2 takes at the workload, in
the sign-off's power check, and the trial layouts of release 2.0 in run
record release-2.0, against the bounds of release 2.0.

==================================  ============  =============  ==========
Figure                              Release 1.2   Trial 2.0      Bound
==================================  ============  =============  ==========
Tile                                7.81 mW       5.92 mW        6.25 mW
Top, own power                      8.47 mW       see record     6.35 mW
Top with its eight tiles            71.07 mW      see record     56.5 mW
==================================  ============  =============  ==========

The trial tile is the one whose gates all drive their flip-flops directly,
as section 12.5 sets out. Its clock tree has 136 buffers, and with its 290
gates takes 1.41 mW against 1.38 mW for the 76 buffers of release 1.2. An
earlier trial with a buffer behind every gate had 476 clock cells. The
gates cost more than their own power. Their delay moves the gated
flip-flops later, and the repair adds hold buffers where free and gated
flip-flops meet: 414 at the trial tile against 232, and 2,094 at the trial
top against 1,168 (design review, finding 43). These cells are counted in
the figures above, and run record release-2.0 lists them by level.

12.7 Equality with Release 1.2
------------------------------

Release 2.0 changes the RTL of the normalizer, the surfel input, the flush
sequencer and the top. The sequencer gains only its busy output and the top
only the connections of the new ports (``make check-gating-diff``). The
surfel input's beat gate keeps the register's enable in its logic, and one
miter of both releases proves every register and output equal from the
first edge after a reset (SBY, k-induction).

A direct miter of both normalizers has not decided on this machine: its
multipliers are bit-blasted on both sides, and its induction step had not
ended after 30 minutes with either z3 or Yices. The equality is therefore proved in three parts, each
decided by a tool:

- Datapath: with the clock gate passing the clock, every one of the 47
  registers of release 1.2 has a partner of its name in release 2.0, and
  each pair and the output take the same next value from the same register
  values and input (Yosys, ``equiv_struct`` and ``equiv_simple``).
- Levels: in the release 2.0 normalizer every register behind the gate is
  a flip-flop with no enable or reset, on the gate's clock, whose D input
  reads only the input ``east_pixel`` or registers behind the gate. The
  registers form six uniform levels: each reads the input (level 1) or
  registers of one level, the field delay stages are levels 1 to 4, and the
  output reads level 6 alone (``scripts/pipeline_levels.py`` on the
  netlist that Yosys writes before mapping).
- Loads: in release 2.0, from any start state, with the reset held for the
  first eight edges and free after them, the four field delay stages and two
  sample registers on the gated clock equal a free six-stage delay of the
  input, stage k from the (k+1)th reset edge on (SBY, k-induction, the
  datapath left out of the cone).

Together they give the equality. All registers behind the gate load at the
same edges, so by the levels a level-k register of release 2.0 holds, once
k loads have passed, a fixed function of the input sample that the kth
stage of the sample chain holds. Both the function and the chain are the
same for every load, so a closed gate changes nothing that a load would
not. By the datapath part the function is that of release 1.2, whose
pipeline loads at every edge, and by the loads part the samples agree with
those of a pipeline that loads at every edge. Each level-k register and,
through level 6, the output therefore equal those of release 1.2 from the
(k+1)th reset edge on. The composition itself is this argument and
is not run by a tool.

Each part fails on a bad copy: a datapath that drops one bit less in a
partial product, a stage 6 register that reads itself, and a gate whose
history has four bits, which the loads proof fails with a trace. A cover
shows the gate closed after the reset.

13 Spare Cells
==============

Release 2.1 is release 2.0 laid out again with spare gates and spare scan
flip-flops in the base layers, so that a late change can be made in the
metal and via masks alone. Its RTL, patches and testbench are those of
release 2.0. Both levels keep the outlines, pins, pin order and floorplan of
release 2.0.

13.1 Late Changes
-----------------

The spare mix follows from the changes that this block has needed and can
be expected to need. The table below lists the kit cells that the two
earlier ECOs added and that the STATUS.ABORTED change of section 14 needs
when it is worked through the release 2.1 top netlist.

=========================  =================================================
Change                     Cells
=========================  =================================================
STATUS.IDLE (release 1.1)  two DFFHQNx1, INVx1, NAND2x1, AOI21x1, five
                           AND5x1, OR2x2, NOR3x1, AO21x1
test mode (release 1.2)    two SDFHx1, BUFx4 at a port, four BUFx2 for hold
STATUS.ABORTED             two SDFHx1 (clk_core and clk_cfg), NOR3x1 and
                           AND4x1 for the write request, XNOR2x1 and NOR2x1
                           for the clear, NAND2x1, two INVx1, NOR2x1 and
                           OAI21x1 for the flag, INVx1 and AO21x1 for the
                           read (section 14)
=========================  =================================================

Other plausible changes are a changed reset value of a control register
(an inverter or a tie cell into the reset term), an extra term in a tile's
band test (a two- or three-input gate and an AOI or OAI into the compare),
a gated enable (a NAND or NOR into a clock gate's enable) and a corrected
read or decode bit (an exclusive OR or a two-way select). Wide decodes are
built from NAND3, NOR3 and AND4 cells, and a two-way select from AO22x1
with an inverter, since the kit has no MUX2 cell.

13.2 Set Contents
-----------------

Every set holds the cells below, all of RVT, the flavor of the earlier
ECOs. A change that needs more than one set takes the next nearest. The
kit's reduced cells (``*xp*``) are left out, as elsewhere in the design.

==================  =====  =====================================================
Kit cell            Count  Use
==================  =====  =====================================================
INVx1               2      polarity, select of a two-way select
BUFx2               2      hold and slew repair on a changed net
BUFx4               1      a longer net or a port
NAND2x1, NOR2x1     2, 2   small terms
NAND3x1, NOR3x1     1, 1   decode terms
AND4x1, OR2x2       1, 1   wide decode, merge of two terms
AOI21x1, OAI21x1    1, 1   set, clear and hold terms of a flag
AOI22x1, OAI22x1    1, 1   two-term merges
AO21x1, AO22x1      1, 1   read terms, two-way select
XOR2x1, XNOR2x1     1, 1   compare and parity bits
TIELOx1, TIEHIx1    1, 1   input ties, constants for an ECO
SDFHx1              2      one flag or stage each, on the level's core clock
==================  =====  =====================================================

The set in the top's control block holds two more SDFHx1 on clk_cfg, since
the clk_cfg registers all sit there. A set has 25 cells (27 in the control
block) and 3.106 um2 of cell area (3.835 um2).

13.3 Distance and Sites
-----------------------

An ECO adds delay in two wires, from a released pin to the set and from the
set back to a released pin, and in up to three gates of the set. For a
NAND2x1 of RVT at SS, which adds 6.4 ps per fF, and the signal wire of the
router's estimate (0.173 fF and 32.3 ohm per um), a wire of length D adds
about 1.11 D + 0.0028 D^2 ps. Three gates with short wires add about
105 ps. The plan allows an ECO 170 ps at SS, a sixth of the period, which
the control and lane paths of section 13.1 keep (the IDLE change's new
paths kept 447 ps and more, run record eco-idle). Two wires of 25 um add
59 ps, so every standard cell of a level must lie within 25 um of a full
set, measured centre to centre in x plus y. At FF the same path keeps at
least three gate delays, about 30 ps, so an ECO meets hold unless it joins
two registers with no gate between them, and the set's BUFx2 pair serves
that case.

The allowance holds for the control, flush and register slave paths, where
late changes are expected, and not for every path. In the release 2.1 tile
687 of 5,692 endpoints keep less than 170 ps at SS (771 of 5,858 in release
2.0), among them the lanes' band and write flags and the tile outputs, so a
change on those paths cannot be made in metal alone unless a later layout
keeps a margin on them (design review, finding 52). The model also leaves
out the slew at the changed pin, which a far driver raises (finding 54).
The sign-off times every ECO in full, so these limits show as a failed
slack check, never as a silent miss.

The sites follow the floorplan of section 6. The tile holds eight sets on
a grid of four columns and two rows over its lanes and accumulators, so
that no point of the core is more than 23.7 um from a site. The top's cells
lie in the west block, the spine channel and the east block, and the
column channels hold none. The top holds 17 sets, listed below with their
sites (die coordinates of the set's centre).

============  ======  ===================  ===================================
Set           Region  Site (um)            Serves
============  ======  ===================  ===================================
control       west    3.942, 19.000        control block and register slave
                                           at the south edge, two clk_cfg
                                           flip-flops more
input         west    3.942, 57.105        surfel input, clock muxes
west_north    west    3.942, 95.000        surfel input, north end
spine0..9     spine   26.544 + 38.4 k,     spine registers, clamps and return
                      57.105               merge, one every 38.4 um
east0..3      east    394.527, 14.681 +    normalizer and pixel output
                      28.283 k
============  ======  ===================  ===================================

The spine sets stand 38.4 um apart, so the spine's edge rows lie up to
19.2 + 5.8 = 25.0 um from a set's site, with no margin. A set whose centre
legalization moves off its site can leave them beyond it, so release 2.3
holds the sets to their sites (section 15.4) and measures 24.39 um. A later
layout that moves a clamp row must move the sets closer (finding 58).

The plan files ``flow/spares_ssr_tile.csv``, ``flow/spares_ssr_top.csv``
and ``flow/spare_cells.csv`` hold these sites and the set contents, and
both the layout and the spare check read them.

13.4 Connection
---------------

The spares are added after global placement, in the stage that stitches
the chains, and are legalized with every other cell by detailed placement.
Every input of a set's gates and flip-flops is tied to the set's TIELOx1,
and the TIEHIx1 is left open, so that an ECO finds a 0 and a 1 in the set.
Outputs are open. The gates, the tie cells and the tie net are marked
do-not-touch, which keeps them through repair and fill. The flip-flops are
not, because the tree builder stops at a do-not-touch register.

The spare flip-flops' clock pins join the free-running net of their clock
before the tree is built, the net with the most register clock pins that
no clock gate drives (``clk`` in the tile, the outputs of the clock muxes
of clk_core and clk_cfg at the top). An ECO that uses one therefore
changes no net of the tree, and the tree is balanced with them in it. The
cost is their clock pins' switching. The flip-flops are on no chain in the
base. A used one joins the nearest chain in metal: the link between two
neighbouring flip-flops of the chain is opened, the first drives the spare's
SI and the spare's QN drives the second's SI, and its SE joins the nearest
``scan_en`` net. The chain then grows by one, and its inversion count by
one, which the shift and capture simulations read from the netlist. A
register added inside a gated group (the normalizer, the tile accumulators)
loads at every edge from a spare, so the change must add the hold select
(AO22x1 and INVx1 with the group's enable) and count its delay (finding 59).

The tile's spares lie inside the tile, on VDD_SPLAT at the top, and serve
the tile only. The top's lie in its own regions, on VDD, and serve the top
only. A spare is never wired across a power domain, and no chain crosses
one.

Spares are not part of the planned size of section 9.1. The spare check
(``make check-spares``) holds each level to this plan: the kinds and count
of every set, every standard cell within 25 um of a full set, every input
on its set's tie cell, no output loaded and no spare flip-flop on a chain.

13.5 Clock Transition Target
----------------------------

The constraints of release 2.0 set no transition limit on clock paths, so
the library limit of 320 ps applied. The register tables set the target.
At SS, for a data transition of 20 ps, the setup time falls and the hold
time rises as the clock transition grows. The window of the two register
cells of the design (RVT, D pin, the larger of the rise and fall setup
times plus the larger of the hold times) is listed below in ps. Nearly all
registers are SDFHx1, and the reset synchronizers are DFFHQNx1.

================  ======  ======  ======  ======  ======
Clock transition  20      40      80      160     320
================  ======  ======  ======  ======  ======
DFFHQNx1 window   34.5    39.0    44.4    49.8    61.8
SDFHx1 window     37.4    34.4    40.6    46.6    54.3
================  ======  ======  ======  ======  ======

From 20 to 80 ps the window grows by 9.9 ps for DFFHQNx1 and 3.2 ps for
SDFHx1, and to 320 ps by 27.3 and 16.9 ps. The target is 80 ps, the largest
index of the tables at which no register's window grows by more than 1% of
the period, so no table is read beyond an index. Every mode file of
release 2.1 sets it on the clock paths (``set_max_transition 80
-clock_path``), the tree builder aims at it, and the clock slew check holds
every clock pin of both levels to it at SS, TT and FF.

14 STATUS.ABORTED Change
========================

Release 2.2 is release 2.1 with STATUS bit 5, ABORTED (Interface
Specification, section 7.2). Its RTL, model and testbench changes are a
patch set of their own, applied to the copy after the IDLE and the gating
patches. The layout is a metal-only ECO on the routed release 2.1 top: it
reconnects spare cells and changes no base layer. The tile is that of
release 2.1. Release 2.3 lays the same RTL patch out anew (section 15), so
sections 14.2 to 14.5 describe the release 2.2 ECO only.

14.1 Logic
----------

Two registers are added to the control block. Both reset synchronously, as
the block's other registers do.

================  =========  ===================================================
Register          Clock      Next state
================  =========  ===================================================
abort_clear_q     clk_cfg    cfg reset released, write to STATUS with strobe 0
                             and data bit 5
aborted           clk_core   core reset released and (clamp_next and not IDLE,
                             or aborted and not (abort_clear_q and not
                             cfg_edge_next))
================  =========  ===================================================

The STATUS read returns ``aborted`` in bit 5. The clear follows the
RAIL_LOST clear, so it is taken once, at the first clk_core edge after the
write, and a set in the same cycle wins.

14.2 Gate-Level Mapping
-----------------------

The ECO script (``flow/eco_aborted.tcl``) finds the released nets by
register name and by structure, and stops if a structure is not the one
expected. The write request is the RAIL_LOST clear request with data bit 5
in place of bit 2: the script follows the AND tree from ``rail_clear_q``'s
D pin to ``write_data_q[2]`` and takes the other inputs of its gates. The
three that an inverter makes from a register's QN go to a NOR3x1 as those
QN nets, with ``write_data_q[5]``'s QN, and the other three to an AND4x1.
``cfg_edge_next`` has no net of its own in the released netlist, so an
XNOR2x1 makes it again from the two phase registers. The clamp enable's
next value is taken at its first copy, in the west block, after the buffers
that carry it to the register in the middle of the spine. The STATUS read
select is the AND gate on ``~read_addr_q[2]``, and the read term is merged
into bit 5 behind the released gate, ahead of the hold buffers that the
release put before the register.

The register slave, the phase registers and the read path lie at the south
end of the west block, near the control set, and IDLE, the clamp enable's
next value and the core reset at its north end, near the west_north set
(about 70 um apart). The change takes the cells listed below, and two new
nets, the clear and the flag, join the two sets.

===================  ====================================================
Set                  Cells and function
===================  ====================================================
control              SDFHx1 on clk_cfg (abort_clear_q), NOR3x1 and AND4x1
                     (request), XNOR2x1 (cfg_edge_next), NOR2x1 (clear),
                     INVx1 (flag for the read), AO21x1 (read bit 5)
west_north           SDFHx1 on clk_core (aborted), NAND2x1 and INVx1
                     (set), NOR2x1 (hold), OAI21x1 and INVx1 (next state)
===================  ====================================================

Each used register keeps the polarity of the synthesized one, so that the
proofs pair them. Their base names stay in the layout, and the proof reads
a copy of the netlist in which they take the synthesized names.

14.3 Scan
---------

Each used flip-flop joins a chain of its own clock in metal, at the link
near it that adds the least wire (section 13.4): the clk_cfg register joins
chain 35 (85 to 86 flip-flops) and the clk_core register chain 32 (820 to
821). Its SE pin takes the SE net of the flip-flop that it precedes. The
longest chain stays at 821 flip-flops, so a shift takes as many cycles as in
release 2.1.

14.4 Routing and Masks
----------------------

The nets that gain or lose a pin are routed again by incremental global
and detailed routing. No cell is added, moved or removed, so the fill
stays. The global router is held to M2 to M4, but the detailed router
keeps the release's top layer, because below it every net with wire above
is routed anew, and it takes the two long nets (the clear and the flag, over
70 um each) and some changed nets to M5 to M7. Each new V1 on a cell pin
has its lower enclosure on M1. The change therefore opens M1 to M7 and V1
to V6, and keeps the base layers, V0 and the supply layers V7, M8, V8 and
M9. Holding M5 to M7 would need the held nets made
special in a session of their own and the new wiring spliced back, which
was not done.

14.5 Sign-Off
-------------

The configuration of release 2.2 includes the top's locked limits and every
mode of release 2.1, with the 2.1 tile's views. Its ``[frozen]`` table
starts from the release 2.1 top's final DEF and keeps ports, pins, pin
order, outline, placement and base layers, and the layers V0, V7, M8, V8
and M9. Its goals are derived as follows:

* cells added, removed and moved: 0, since only spares are reconnected;
* nets rerouted: at most 36, the 32 nets that gain or lose a pin (13 new,
  17 released and the two sets' tie nets) and up to four neighbours that
  the detailed router moves (two in the trials).

15 Release 2.3
==============

Release 2.3 corrects the rail fall detector, and synthesizes and lays out
both levels anew from the release 2.1 flow. Its RTL is the copy with the
IDLE, gating, ABORTED and RAIL_LOST patches. The outlines, pins, pin order,
floorplan and spare plan are those of release 2.1.

15.1 Rail Fall Detector
-----------------------

RAIL_LOST is set at the edge after ``pgood`` falls (Interface
Specification, section 3.3), which the detector finds by comparing
``pgood`` with its value one edge earlier, ``pgood_prev_q``. That register
takes ``pgood`` at every edge and has no reset, as the synchronizer stages
do, so a fall at the fourth edge after core_rst_n rises, the last edge at
which the core logic takes its reset, sets RAIL_LOST at the fifth. A fall at
an earlier edge is cleared by the reset, which holds RAIL_LOST at 0 up to
the fourth edge. No other edge detector of the design takes the reset of
the logic that it serves.

15.2 Synthesis
--------------

Under the default search the clock gates and the ABORTED logic take the
netlists over the starting utilization targets at the floorplan (tile
58.3%, east block 54.9%). Both levels are therefore synthesized with the
best of four builds at high effort, which needs less area at the same
clock. The estimate of synthesis does not hold the wires of the
normalizer's reciprocal, so the top also aims 4% under the period. The
figures at the floorplan are those of section 6.1, and the options are
listed in the tools notes.

15.3 Clock Gates of the Tile
----------------------------

The tile's clock gates that drive a small group of flip-flops directly keep
no tree (section 12.5), and the wire behind some of them takes their clock
pins over the target of section 13.5 at SS. The clock tree stage therefore
raises the size of each clock gate whose slew at its loads, estimated from
the placement, is over 80 ps, one size at a time. The estimate reads a few
ps above the extracted slew, so the target itself serves as the bound.

15.4 Spare Set Sites
--------------------

The detailed placement stage moves the cells of each spare set of the top
by the offset of the set's centre from its site, places them again, and
repeats this twice, and then holds them for the later stages. A set that
legalization pushes more than 2 um off its site found no room there, so it
stays where legalization put it. In release 2.3 that is spine9, 3.5 um off
its site, which the east sets and spine8 cover. Moved back, it filled the
global route at the tile pins beside it to 138%. The tile's sets stay as
legalization puts them (23.62 um at most).

