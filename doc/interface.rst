.. ============================================================================
.. interface.rst    Pitcairn-SSR ports, registers and behaviour
.. ============================================================================

=====================================
Pitcairn-SSR Interface Specification
=====================================

1 Overview
==========

Pitcairn-SSR renders one 8x8-pixel screen tile at a time in two passes over
the same surfel list. Pass 1 keeps the nearest covered depth of each pixel.
Pass 2 adds confidence-weighted depth, normal and color terms from the surfels
whose depth lies in a band behind that nearest depth. A flush then reads each
pixel, divides its sums by its weight sum and sends it east. This document
gives everything that can be seen at the ports of ``ssr_top`` and
``ssr_tile``. The reference model (``model/``) and the testbench are written
from it.

Time is counted in clk_core edges. "A transfer at edge n" means that VALID
and READY were both 1 in the cycle that ends at edge n. ``L`` is the number of
evaluation lanes per tile (package parameter ``LANES``) and ``S`` is
``SPINE_STAGES`` (0 or 1). ``P = 8 / L`` is the slot length in cycles.

2 Top-Level Ports
=================

The ports of ``ssr_top`` are listed below. Every output is driven directly by
a flip-flop, except ``scan_out``, which leaves through the tile clamps.

=========================  =====  ======  =========  ==================================
Port                       Dir    Width   Clock      Function
=========================  =====  ======  =========  ==================================
clk_core                   in     1                  core clock, 1000 ps
clk_cfg                    in     1                  register clock, clk_core / 2
test_clk                   in     1                  scan shift clock, 10 ns
core_rst_n                 in     1       async      core reset, active low
cfg_rst_n                  in     1       async      register reset, active low
s_axis_surfel_tvalid       in     1       clk_core   surfel beat valid
s_axis_surfel_tready       out    1       clk_core   surfel beat accepted
s_axis_surfel_tdata        in     256     clk_core   surfel (section 4)
s_axis_surfel_tuser        in     4       clk_core   markers (section 4.2)
m_axis_pix_tvalid          out    1       clk_core   pixel valid, no TREADY
m_axis_pix_tdata           out    128     clk_core   pixel (section 6)
m_axis_pix_tuser           out    1       clk_core   first pixel of a screen tile
m_axis_pix_tlast           out    1       clk_core   64th pixel of a screen tile
s_axil_awvalid             in     1       clk_cfg    AXI4-Lite write address
s_axil_awready             out    1       clk_cfg
s_axil_awaddr              in     8       clk_cfg
s_axil_wvalid              in     1       clk_cfg    AXI4-Lite write data
s_axil_wready              out    1       clk_cfg
s_axil_wdata               in     32      clk_cfg
s_axil_wstrb               in     4       clk_cfg
s_axil_bvalid              out    1       clk_cfg    AXI4-Lite write response
s_axil_bready              in     1       clk_cfg
s_axil_bresp               out    2       clk_cfg
s_axil_arvalid             in     1       clk_cfg    AXI4-Lite read address
s_axil_arready             out    1       clk_cfg
s_axil_araddr              in     8       clk_cfg
s_axil_rvalid              out    1       clk_cfg    AXI4-Lite read data
s_axil_rready              in     1       clk_cfg
s_axil_rdata               out    32      clk_cfg
s_axil_rresp               out    2       clk_cfg
rail_pgood                 in     1       async      PMIC power-good of VDD_SPLAT
test_mode                  in     1       static     1 selects test_clk and scan
scan_en                    in     1       test_clk   scan shift enable
scan_in                    in     36      test_clk   chain inputs
scan_out                   out    36      test_clk   chain outputs
=========================  =====  ======  =========  ==================================

Chain ``4r+c`` (``r`` = 0 to 7, ``c`` = 0 to 3) is chain ``c`` of tile row
``r``. Chains 32 to 35 are the top's own. In the RTL the top's own
``scan_out[35:32]`` are tied low and ``scan_in[35:32]`` are unread until scan
insertion.

3 Clocks, Resets and Modes
==========================

3.1 Clocks
----------

clk_cfg is divided by two from clk_core outside the block. Its rising edges
coincide with every other rising edge of clk_core, so transfers between the
two domains are timed as synchronous and need no synchronizer. When
``test_mode`` is 1, test_clk replaces both clocks through clock muxes at the
roots. While test_mode is 0, test_clk may run or stay low, and has no
effect. The tile clock is clk_core behind one clock gate, enabled while the
synchronized ``rail_pgood`` is 1, or while ``test_mode`` is 1. clk_core and
clk_cfg may be stopped together while low, keeping their phase relation,
and the block then holds its state.

The operating modes are listed below.

=========  =========  =======  ==========================  ====================
Mode       test_mode  scan_en  Clamps                      Clocks
=========  =========  =======  ==========================  ====================
func_on    0          0        open once tiles ready       clk_core, clk_cfg
func_off   0          0        engaged, tile clock off     clk_core, clk_cfg
shift      1          1        forced open                 test_clk only
capture    1          0        forced open                 test_clk only
=========  =========  =======  ==========================  ====================

In shift and capture the tester holds both port resets high from before
``test_mode`` rises until after it falls, and changes ``test_mode`` only
while every clock is low. Before functional use after test mode, core_rst_n
must be asserted for at least 4 clk_core cycles. From release 2.0 the
normalizer's clock gate relies on it to flush values that a scan load left
in the normalizer. ``scan_en`` is a test_clk input like the chain
ports. It may change from 0 ps to 4000 ps after a rising edge of test_clk,
from shift into capture and back.

3.2 Resets
----------

Both port resets are asserted asynchronously and released synchronously.
Each passes an asynchronous-assert reset synchronizer of two stages in its own
domain, followed by two plain flip-flops, so that functional logic sees both
the assertion and the release on a clock edge. Functional flip-flops reset
synchronously. When ``test_mode`` is 1 the synchronizers are bypassed.

The minimum lengths and the effect of each reset alone are listed below.

==========  ==============================  ==================================================
Reset       Minimum low time                Effect when asserted alone
==========  ==============================  ==================================================
core_rst_n  4 clk_core cycles (4 ns)        TREADY falls, the input pipeline, the flush
                                            sequencer and the output pipeline are cleared,
                                            the tiles are reset, the clamps engage, the band
                                            in use returns to its default and TILE_COUNT
                                            and RAIL_LOST clear. A flush in progress sends
                                            no pixel after the edge at which the core
                                            logic enters reset, and no TLAST. Registers in
                                            the clk_cfg domain keep their values.
cfg_rst_n   4 clk_cfg cycles (8 ns)         CTRL and BAND return to their defaults and the
                                            AXI4-Lite channels drop every transfer in
                                            progress. The core domain is not disturbed: the
                                            band in use is latched per screen tile, and ISO
                                            returns to 0.
==========  ==============================  ==================================================

A port accepts no transfer while the logic behind it is in reset. Counted in
edges of its domain's clock, the ready registers of a port are loaded with 0
at every edge from the second after the port reset falls to the third after it
rises. The logic takes its reset values at every edge from the third after the
fall to the fourth after the rise, and works normally from the fifth, so the
ready signals are 0 in every cycle in which it is in reset. A transfer at the
second edge after the fall takes effect, and only its response is dropped. A
write there holds CTRL or BAND at the written value for one clk_cfg cycle
before the reset restores it. BVALID, RVALID and TVALID fall at the edge at
which the logic of their domain enters reset. ``s_axis_surfel_tready`` then
stays 0 until the tiles are ready (section 3.3). A request presented during a
reset waits for its ready, and one presented in the first cycle in which a
ready signal is 1 again is served normally.

The AXI4-Lite master must be reset with cfg_rst_n, because cfg_rst_n drops
every AXI4-Lite response in progress. The binner and the receiver need not
be reset with core_rst_n. The surfel input discards beats until a first or
empty beat (section 4.3), and a screen tile cut short by the reset ends
without TLAST, which the receiver drops as aborted (section 5.5).

After the release of core_rst_n, the surfel input discards beats until it
accepts one that is marked first or empty (section 4.3).

3.3 Tile Power, Reset and Clamps
--------------------------------

``rail_pgood`` passes a two-flop synchronizer on clk_core. The synchronized
level is ``pgood``. The top holds the tile reset ``rst_n`` low while any of
the following holds:

* the core domain is in reset,
* ``pgood`` is 0,
* CTRL.ISO is 1,
* STATUS.RAIL_LOST is 1.

Once none holds, the tile reset is released after 8 further enabled tile clock
edges, and the tiles are ready from the edge after. The clamp enable is a
register loaded with ``ISO or RAIL_LOST or not ready``, so it falls at the
second edge after the tile reset is released. While it is 1, every
tile output bit (pixel data and scan outputs) is held at 0 by an AND gate in
the top, and ``s_axis_surfel_tready`` is 0. ``test_mode`` forces the clamps
open and the tile clock on.

RAIL_LOST is set at the clk_core edge after ``pgood`` falls while CTRL.ISO
is 0, and stays set until software writes 1 to it. A set and a software clear
in the same cycle leave it set.

The power-down sequence is:

1. Software stops the binner at the end of a screen tile and, once the
   binner holds TVALID at 0, polls STATUS until IDLE is 1 (section 7.1).
   Every screen tile that the block processed has then left ``m_axis_pix``.
   A binner stopped inside a screen tile leaves IDLE at 0, and that screen
   tile is aborted by step 2.
2. Software writes CTRL.ISO = 1. The clamps engage, the tiles enter reset and
   TREADY falls within 3 clk_core cycles of the write response. If IDLE was
   still 0, STATUS.ABORTED reads 1 after the write response (section 7.2),
   and software clears it by writing 1 to it.
3. The PMIC switches VDD_SPLAT off. ``pgood`` falls and the tile clock stops.
   RAIL_LOST stays 0, because ISO is 1.

The power-up sequence is:

1. The PMIC switches VDD_SPLAT on and raises ``rail_pgood``. The tile clock
   starts within 3 clk_core cycles and the tile reset is held.
2. Software writes CTRL.ISO = 0 (it may do so before step 1). Nine enabled
   edges later the tiles are ready, and one edge after that the clamps open
   and TREADY can rise. STATUS.READY shows the state.

On a cold boot ISO is 0, and the tiles become ready 9 enabled edges after both
``pgood`` is 1 and the core reset is released, with the clamps opening one
edge later.

When ``rail_pgood`` falls while ISO is 0, RAIL_LOST is set, the clamps engage
within 6 clk_core cycles of the fall, and the tiles stay in reset until
software clears RAIL_LOST. A fall that lasts at least 2 clk_core cycles is
always seen. Releases before 2.3 miss a fall of ``pgood`` at the fourth
clk_core edge after core_rst_n rises. The screen tile in progress is aborted
(section 5.5).

4 Surfel Input
==============

4.1 Beat Format
---------------

One beat carries one projected surfel. The fields of ``s_axis_surfel_tdata``
are listed below. ``Qm.f`` is a fixed-point number with ``f`` fraction bits.
Pixel ``(x, y)`` of the screen tile has its center at ``(x + 0.5, y + 0.5)``
pixels, tile-relative. The binner scales the conic by log2(e)/2, so that the
weight of a pixel is ``2^-q`` with ``q`` the quadratic form.

=========  ==========  =======================  =================================
Bits       Field       Format                   Meaning
=========  ==========  =======================  =================================
11:0       cx          signed Q7.5              center x, pixels
23:12      cy          signed Q7.5              center y, pixels
39:24      ca          unsigned Q4.12           conic a, per pixel squared
55:40      cb          signed Q3.12             conic b, per pixel squared
71:56      cc          unsigned Q4.12           conic c, per pixel squared
87:72      z0          unsigned 16              depth code at the center
103:88     zx          signed Q8.8              depth codes per pixel in x
119:104    zy          signed Q8.8              depth codes per pixel in y
127:120    conf        unsigned Q0.8            confidence
135:128    nx          signed Q1.7              normal x
143:136    ny          signed Q1.7              normal y
151:144    nz          signed Q1.7              normal z
159:152    red         unsigned 8               color
167:160    green       unsigned 8
175:168    blue        unsigned 8
255:176    reserved                             ignored
=========  ==========  =======================  =================================

4.2 Markers
-----------

The bits of ``s_axis_surfel_tuser`` are listed below.

====  =======  ===============================================================
Bit   Name     Meaning
====  =======  ===============================================================
0     pass2    1 for a pass-2 beat, 0 for a pass-1 beat
1     first    first beat of a screen tile (its first pass-1 beat)
2     last     last beat of its pass
3     empty    the screen tile has no surfel; the beat carries none
====  =======  ===============================================================

A screen tile with N surfels (1 <= N <= 512) is sent as N pass-1 beats, the
first marked ``first`` and the last marked ``last``, and then the same N
surfels again as pass-2 beats, the last marked ``pass2`` and ``last``. The
binner guarantees at most 512 surfels per pass, which sizes the sums
(section 5.3). An empty screen tile is one beat with ``empty`` = 1; its other
markers and its data are ignored.

4.3 Acceptance Rule
-------------------

``s_axis_surfel_tready`` is registered. It is 1 exactly when all of the
following hold:

* the core domain is out of reset,
* the clamp enable register is 0 (tiles ready, ISO = 0, RAIL_LOST = 0),
* the slot timer has expired,
* no flush window is open.

After a transfer at edge n, the next transfer can happen at edge n + P for an
ordinary beat, at edge n + P + 64 for a beat marked ``pass2`` and ``last``, and
at edge n + 64 for an empty beat. TREADY is 0 in between. No other condition
moves TREADY, so a binner that counts cycles can predict it. A binner that
waits for TREADY cannot break the schedule.

The input is either in step or discarding. It starts discarding after
core_rst_n and after every abort (section 5.5). While discarding, each
accepted beat is dropped, but it still takes its slot and, if marked pass-2
last, its flush window, so that TREADY behaves as for a beat in step. Such a
window sends no command and no pixel. A beat
marked ``first`` or ``empty`` puts the input back in step and is processed.

5 Processing
============

5.1 Schedule
------------

The spine registers the broadcast once for tile rows 0 to 3 and once more for
rows 4 to 7, and registers the return of rows 0 to 3 once. For row ``r`` let
``Si`` be S for rows 0 to 3 and 2S for rows 4 to 7, and ``So = 2S - Si``.

A surfel accepted at edge n enters the trunk register at edge n + 1 with its
geometry beat and at n + 2 with its attribute beat. Both reach the tile input
register of row r at n + 2 + Si and n + 3 + Si. Lane ``j`` of a tile owns
pixels ``x = j*P`` to ``j*P + P - 1`` of the tile's row and steps through them
one a cycle. The update of pixel ``j*P + p`` happens at edge
``n + 9 + Si + p``, and the last update of the surfel at edge
``n + 8 + Si + P``. At L = 2 and S = 1 that is 13 for rows 0 to 3 and 14 for
rows 4 to 7, within the specification's 16 cycles.

After a transfer of a beat marked ``pass2`` and ``last`` at edge n, the flush
sequencer sends 64 read-and-clear commands on the trunk at edges n + P + 1 to
n + P + 64, one pixel each, in row-major order (command ``k`` reads row
``k / 8``, column ``k mod 8``). After an empty beat they are sent at
n + 1 to n + 64. A command reaches its pixel's update stage exactly as a
surfel's first pixel would, 8 + Si edges after it enters the trunk. The pixel
reaches the east register 1 + So edges later and leaves on ``m_axis_pix`` 7
edges after that. Command ``k`` of a flush that starts at edge f (its first
command in the trunk at f + 1) therefore leaves at edge
``f + 17 + 2*S + k`` in every row. The pixel leaves a tile 8 + So edges
before it leaves the block, 9 or 8 at S = 1, within the specification's 14
cycles.

``m_axis_pix_tvalid``, ``_tuser`` and ``_tlast`` come from the sequencer
through a delay of the same length, never from the tiles. TUSER is 1 with
command 0 and TLAST with command 63.

5.2 Pixel Evaluation
--------------------

All arithmetic is on integers, and ``>>`` of a signed value rounds toward
minus infinity. For pixel ``x`` of row ``y`` (row = tile index):

========  ===================================================================
Step      Definition
========  ===================================================================
center    ``px = 32*x + 16``, ``py = 32*y + 16`` (Q7.5)
offset    ``dx = px - cx``, ``dy = py - cy`` (13-bit signed)
squares   ``dxx = dx*dx``, ``dxy = dx*dy``, ``dyy = dy*dy``
form      ``q = ((ca*dxx) >> 18) + ((cb*dxy) >> 17) + ((cc*dyy) >> 18)``
clamp     ``q = 0`` if ``q < 0``; the pixel is uncovered if ``q >= 256``
weight    ``E = T16[q mod 16] >> (q / 16)``; covered when ``E != 0``
depth     ``z = z0 + ((zx*dx + zy*dy) >> 13)``, clamped to 0 to 65534
========  ===================================================================

``q`` is in units of 1/16. The exponential table ``T16[f] = round(255 *
2^(-f/16))`` holds 255, 244, 234, 224, 214, 205, 197, 188, 180, 173, 165, 158,
152, 145, 139, 133 for f = 0 to 15.

5.3 Accumulators
----------------

Each pixel holds the fields below. A clear and a reset load the far code into
NEAR and zero into every sum.

======  ======  ==========  ====================================================
Field   Bits    Clear       Meaning
======  ======  ==========  ====================================================
NEAR    16      0xFFFF      nearest covered depth (0xFFFF is the far code)
W       17      0           sum of weights
D       21      0           sum of weighted depth offsets
N0..N2  17 x 3  0           sums of weighted normals, signed
C0..C2  17 x 3  0           sums of weighted colors (red, green, blue)
======  ======  ==========  ====================================================

A pass-1 surfel that covers the pixel with ``z < NEAR`` sets ``NEAR = z``.
A pass-2 surfel that covers the pixel with ``NEAR <= z <= NEAR + band`` (17-bit
sum, no wrap) adds, with ``w = (conf*E) >> 8`` and ``off = z - NEAR``:

* ``W += w``
* ``D += (w*off) >> 8``
* ``Nj += (w*nj) >> 8`` for each normal component (signed)
* ``Cj += (w*cj) >> 8`` for each color component

Pass 1 never writes the sums and pass 2 never writes NEAR. With at most 512
surfels a pass and a band of at most 4095, no sum overflows. Beyond that
limit each sum wraps modulo 2 to the power of its width.

Every update is a read, add and write-back in one cycle, so back-to-back
surfels on one pixel never stall. A read-and-clear command returns the
fields as they stood before its edge and loads the clear values at that edge.
If an update and a command met on one pixel at one edge, the clear would win
and the update would be lost. The acceptance rule makes this impossible, and
an assertion in the RTL checks it.

The band in use is latched from BAND at the transfer of each beat marked
``first`` (or ``empty``) that is processed. A write to BAND during a screen
tile takes effect at the next screen tile. core_rst_n loads the default of
BAND.

5.4 Normalization
-----------------

A pixel with ``W = 0`` leaves as 128 zero bits. Otherwise, with ``k`` the
index of the highest 1 of W:

========  ===================================================================
Step      Definition
========  ===================================================================
mantissa  ``M = W << (16 - k)``, so that bit 16 of M is 1
table     ``T = R64[(M >> 10) mod 64]``, ``R64[i] = (2^24 / (129 + 2*i) + 1) >> 1``
Newton    ``E = 2^33 - M*T``, ``Y = (T * (E >> 16)) >> 16``
scale     ``v(X) = (X * Y) >> (8 + k)``
========  ===================================================================

The output fields are ``depth = min(NEAR + v(D), 65534)``, each normal
component ``clamp(v(Nj), -128, 127)`` and each color component
``min(v(Cj), 255)``.

5.5 Aborts
----------

An abort happens when the clamp enable register is set (ISO written to 1,
RAIL_LOST set or the tiles leaving the ready state), and at core_rst_n. At
every edge at which the clamp enable register is loaded with 1, and while it
is 1, the slot timer, the flush window, the flush sequencer and the output
valid pipeline are held clear, so no further pixel of the screen tile in
progress leaves, and TLAST is not sent for it. Tile accumulators are cleared
by the tile reset that follows. When the clamps open again, the surfel input
discards beats until one is marked ``first`` or ``empty``.

A receiver that sees TUSER before the TLAST of the previous screen tile must
drop that screen tile as aborted. A binner must restart the screen tile after
an abort, because its earlier beats were lost. From release 2.2, STATUS.ABORTED
records an abort by the clamp enable that found a screen tile open or a
flush in flight (section 7.2). An abort by core_rst_n is not recorded.

6 Pixel Output
==============

The fields of ``m_axis_pix_tdata`` are listed below. Unused bits are 0.

=========  =========  ========================================================
Bits       Field      Meaning
=========  =========  ========================================================
15:0       depth      weighted mean depth code
31:16      near       nearest covered depth code
48:32      weight     W, the weight sum
63:49                 0
71:64      nx         mean normal x, signed
79:72      ny         mean normal y, signed
87:80      nz         mean normal z, signed
95:88      red        mean color
103:96     green
111:104    blue
112        covered    1 when W > 0
127:113               0
=========  =========  ========================================================

The receiver takes a beat in every cycle in which TVALID is 1. There is no
TREADY.

7 Registers
===========

The registers are 32 bits wide at byte addresses on ``s_axil``. A read of an
unmapped or unaligned address returns 0 with SLVERR, and a write to one is
dropped with SLVERR. Write strobes are honored for each byte.

========  ==========  ======  ============  ======================================
Address   Name        Access  Reset         Fields
========  ==========  ======  ============  ======================================
0x00      CTRL        RW      0x00000000    [0] ISO, clamp enable request
0x04      BAND        RW      0x00000100    [11:0] band width in depth codes
0x08      STATUS      R/W1C   see fields    [0] PGOOD, [1] READY, [2] RAIL_LOST
                                            (W1C), [3] CLAMPED, [4] IDLE,
                                            [5] ABORTED (W1C)
0x0C      TILE_COUNT  RO      0x00000000    [31:0] screen tiles flushed
========  ==========  ======  ============  ======================================

STATUS shows the synchronized power-good, the tiles' ready state, RAIL_LOST,
the clamp enable register, IDLE (section 7.1) and ABORTED (section 7.2).
PGOOD, READY, RAIL_LOST, CLAMPED, IDLE and ABORTED follow the core domain.
PGOOD is the synchronizer output and shows the synchronized ``rail_pgood`` in
every cycle, in core reset too. The other STATUS bits and TILE_COUNT are reset
only by core_rst_n. TILE_COUNT is incremented at the edge at which the 64th
pixel of a flush enters the port register (f + 2S + 80, section 7.1). Every
read returns the STATUS bits and TILE_COUNT as they stood in the last clk_core
cycle before the clk_cfg edge at which its address transfers, so a change at
clk_core edge e is seen by every read whose address transfers at a clk_cfg
edge after e. Unwritten bits read 0. Release 1.0 has no IDLE and reads bit 4
as 0. Releases before 2.2 have no ABORTED and read bit 5 as 0.

The write channel accepts an address and its data together. AWREADY and
WREADY are loaded with 1 for one cycle at a clk_cfg edge at which AWVALID and
WVALID are both 1 and BVALID is 0, so the write transfers at the next clk_cfg
edge, and BVALID is 1 from that edge. ARREADY is loaded with 1 for one cycle
at a clk_cfg edge at which ARVALID is 1 and RVALID is 0, so the read
transfers at the next clk_cfg edge, and RVALID is 1 from that edge. A read
and a write accepted in the same cycle on the same register return the value
before the write. A write lands at the clk_cfg edge of its transfer, and the
core domain acts on it from the next clk_core edge, so a first beat
transferred at the write's edge latches the old BAND. A write to TILE_COUNT
or to a read-only bit of STATUS returns OKAY and changes nothing.

7.1 STATUS.IDLE
---------------

IDLE is 1 when no screen tile is open and no surfel, command or pixel is in
flight in the top or the tiles. It is a clk_core register. A screen tile is
open from the transfer of its first processed beat until its flush sends its
first command, and a flush is in flight until its 64th pixel has left
``m_axis_pix``. A processed beat is one that the input does not discard
(section 4.3). Discarded beats never change IDLE. A screen tile whose last
pass-2 beat has not been sent stays open, so IDLE stays 0 for as long as the
binner leaves it unfinished.

The edges at which IDLE changes in normal operation are listed below, for a
processed beat transferred at edge n and a flush that starts at edge f
(section 5.1: f = n + P after a beat marked ``pass2`` and ``last``, f = n
after an empty beat).

===================================  =========================================
Event                                IDLE
===================================  =========================================
processed beat transferred at n      0 from edge n + 1
beats of one screen tile, the gap    stays 0
between pass 1 and pass 2, the
flush
64th pixel of the flush in the port  1 from edge f + 2S + 81 (f + 83 at S =
register at edge f + 2S + 80         1), the edge at which the receiver takes
                                     that pixel, unless a later processed beat
                                     was transferred by edge f + 2S + 80
===================================  =========================================

At L = 2 and S = 1, IDLE rises 87 edges after a beat marked ``pass2`` and
``last`` and 83 edges after an empty beat. The earliest next first beat
(section 4.3) transfers before the flush's last pixel leaves, so IDLE stays 0
between screen tiles that the binner sends back to back.

IDLE is loaded with 1 at every edge at which the flush sequencer is cleared:

* in core reset, from the first edge at which the core logic is in reset,
  the third clk_core edge after core_rst_n falls (section 3.2), and after it
  until the next processed beat;
* at every edge at which the clamp enable register is loaded with 1 (section
  3.3), so that IDLE is 1 whenever CLAMPED is 1: with ISO set, with the tiles
  off or not ready, and after a rail loss.

When the clamps open again IDLE stays 1 until the next processed beat. After
an abort IDLE = 1 does not mean that the screen tile in progress was sent: its
remaining pixels are lost (section 5.5), and ABORTED (from release 2.2),
RAIL_LOST or TILE_COUNT tell software so. Beats that were in the trunk and
spine at the abort reach tiles held in reset and have no effect. cfg_rst_n
does not change IDLE.

A read returns IDLE by the read rule of section 7. A beat that transfers at
edge n makes IDLE 0 from edge n + 1, so only reads whose address transfers
at edge n + 2 or later see it. A read whose address transfers at the third
clk_core edge after core_rst_n falls still returns IDLE as it stood before
the reset. When such a read
returns IDLE = 1 with CLAMPED = 0, every pixel of every screen tile processed
up to edge n has left the block and TILE_COUNT includes it. A read that
overlaps the binner's last transfers can still return 1, which is why the
power-down sequence stops the binner first.

In shift and capture IDLE is clocked by test_clk. From release 1.2 its two
registers are on chain 32, and their values are undefined until core_rst_n
is asserted after ``test_mode`` returns to 0.

7.2 STATUS.ABORTED
------------------

ABORTED tells software that an abort found a screen tile open or a flush in
flight. It is a clk_core register, set at every edge at which the clamp enable
register is loaded with 1 while IDLE is 0 in the cycle that ends at that edge,
that is while a screen tile is open or a flush is in flight (section 7.1).
IDLE is loaded with 1 at the same edge, so ABORTED can be set only at the edge
at which CLAMPED rises, and once for each abort. ABORTED then stays set until
software clears it or core_rst_n is asserted.

The set edge for each cause of an abort (sections 3.3 and 5.5) is listed
below. The same event while IDLE is 1 leaves ABORTED unchanged.

==========================================  ================================
Cause                                       ABORTED set at clk_core edge
==========================================  ================================
CTRL.ISO written with 1 at clk_cfg edge W   W + 1
RAIL_LOST set at clk_core edge e            e + 1
READY falls at clk_core edge e              e + 1
==========================================  ================================

A rail loss sets RAIL_LOST and clears READY at the same edge, so both give
one set edge. An abort by ISO needs ISO to change from 0 to 1, because the
clamps are already engaged while ISO is 1.

Because IDLE falls one edge after a processed beat, the rule has two limits:

* A screen tile whose first or empty beat transfers at the edge that sets
  the clamp enable, or at the edge before it, is lost and ABORTED stays 0.
  For an abort by ISO these are first beats at the write's edge W or at
  W + 1. This needs a binner still running when ISO is written, which the
  power-down sequence rules out (section 3.3), or a rail loss, which sets
  RAIL_LOST.
* When the edge that sets the clamp enable is f + 2S + 81, the edge at
  which the receiver takes the 64th pixel, ABORTED is set although that
  screen tile arrived whole, and TILE_COUNT counts it.

Software clears ABORTED by writing 1 to STATUS bit 5 with byte strobe 0 set.
As for RAIL_LOST, the clear is taken once, at clk_core edge W + 1 for a write
that transfers at clk_cfg edge W. Writing 0 to bit 5 has no effect, and a
write with bits 2 and 5 set clears RAIL_LOST and ABORTED at the same edge. If
ABORTED is set at the edge at which a clear is taken, it stays set, so no
abort goes unreported.

A read returns ABORTED by the read rule of section 7. After an abort by ISO
written at W, reads from edge W + 2 on return ABORTED = 1 with CLAMPED = 1. A
read whose address transfers at the edge W of a clear still returns 1, and
reads from W + 2 on return 0 unless a later abort set it again.

The resets act on ABORTED as follows:

* core_rst_n clears ABORTED from the first edge at which the core logic is in
  reset (section 3.2). The clamp enable register is loaded with 1 in core
  reset, but ABORTED stays 0, so an abort by core reset is not flagged. After
  the release the clamps stay engaged and IDLE stays 1 until the tiles are
  ready, so ABORTED stays 0. A clear written while the core logic is in reset
  has no effect.
* cfg_rst_n does not change ABORTED. A clear that transfers at the last edge
  before the register logic enters reset is still taken at W + 1.

In shift and capture ABORTED and its clear request are clocked by test_clk,
and a scan load can leave any value in them. The core reset that section 3.1
requires after test mode clears ABORTED before functional use.

8 Tile Ports
============

``ssr_tile`` is one pixel row of the screen tile. All its ports lie on its
spine edge and are timed on ``clk``. The broadcast (``in_*``) and
``cfg_band`` come from the spine registers of the tile's half, ``rst_n``
from the tile reset register, ``scan_en`` and ``scan_in`` from the ports,
and ``row_id`` is tied. Every output passes a clamp in the top.

==========  =====  =====  ===================================================
Port        Dir    Width  Function
==========  =====  =====  ===================================================
clk         in     1      tile clock (gated clk_core)
rst_n       in     1      synchronous reset, active low, registered once
in_valid    in     1      broadcast beat valid
in_type     in     2      0 geometry, 1 attributes, 2 read-and-clear command
in_pass2    in     1      pass of the surfel, with the geometry beat
in_data     in     120    beat payload (below)
cfg_band    in     12     band width in use, static during a screen tile
row_id      in     3      the tile's row, tied in the top
out_pixel   out    156    pixel read by a command, 0 in every other cycle
scan_en     in     1      scan shift enable
scan_in     in     4      chain inputs
scan_out    out    4      chain outputs, tied low in the RTL
==========  =====  =====  ===================================================

A geometry beat carries ``tdata[119:0]`` in ``in_data``. The attribute beat
follows in the next cycle with ``tdata[175:120]`` in ``in_data[55:0]`` and
zeros above. A command carries the pixel index ``8*row + column`` in
``in_data[5:0]``, and only the tile whose ``row_id`` matches acts on it. The
tile registers its inputs, so its first lane stage sees a beat one edge after
it arrives at its pins.

The top guarantees two rules that the tile relies on, and the tile checks
them by assertion: geometry beats are at least P cycles apart, and each
attribute beat follows its geometry beat in the next cycle. The tile registers
``rst_n`` once before distributing it, so the tile logic enters and leaves
reset one edge after its pin.

``out_pixel`` is the tile output register. It holds the fields of
section 5.3, packed from bit 0 upward as NEAR (16), W (17), D (21), N0, N1,
N2, C0, C1, C2 (17 each), in the cycle after the command's update edge, and 0
otherwise, so the top merges the rows with an OR. The tile has no
``test_mode`` input, because no tile logic depends on the test mode.
