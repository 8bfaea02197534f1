.. ============================================================================
.. spares-2.1.rst    Release 2.1: spare sets and clock transition target
.. ============================================================================

=======================================
spares-2.1: Spare Cells of Release 2.1
=======================================

Release 2.1 is the release 2.0 RTL laid out again with spare cells in the
base layers of both levels and with the clock transition target of 80 ps
(Pitcairn-SSR Specification, section 13). The stitch stage adds 8 sets to
the tile and 17 to the top, 25 cells a set and 27 in the top's control
block, legalized with every other cell by detailed placement. All layouts
below ran with ``make layout-2.1`` in ``build/spares`` of the working tree,
and were judged by the sign-off (``--only`` where named) and the project's
own checks. The figures of the release build are those of run record
release-2.1.

1 First Builds
==============

The first build of both levels failed the tile's power goal at 7.565 mW
against 6.25 mW. Synthesis had read none of the release 2.0 mode files
that the release 2.1 mode files source from the folder above, so it timed
no path, inserted no clock gate and built for area. Its log held the
warnings, and nothing stopped the build.

.. code-block:: text

   Warning: [SDC-002] constraints/r2.1/ssr_tile_func.sdc:5: couldn't read "constraints/ssr_tile_func.sdc"
   fail power_mw: 7.5654 (at most 6.25)

Synthesis now opens the constraints folder to those files, and its summary
fails on any constraint line that it could not run (tools notes). The
rebuilt tile has the 290 clock gates of release 2.0, and both levels'
synthesized netlists equal the release 2.0 ones, the top's apart from the
tile views that it reads.

The same tile missed hold in the scan_enable mode by 18.4 ps, at
``reset_n_q``'s SE pin, which repair had left on the ``scan_en`` port net.
The port now drives one buffer, kept with its net through repair
(``scan_en_port_buffer``), and the tree is built behind it. The top then
missed hold by 0.8 ps at FF in shift, capture and scan_enable on
``s_axil_wdata[8]``, since in those modes the AXI4-Lite inputs are timed
from the mean arrival of every register. The top's global routing stage of
release 2.1 repairs hold with that start beside the functional one (226
buffers), after which both levels passed slack and electrical in every mode
and corner.

2 Spare Sets
============

The spare check (``make check-spares``) reads each level's final DEF. Both
levels pass it, and ``make check-spares-fault`` shows it fail on three bad
inputs (a plan without set r1c2, a spare NAND input off its tie net and a
spare inverter output driving a register's SI pin).

.. code-block:: text

   pass  every cell within 25.0 um of a full set: 0 beyond, largest 23.68 um (_22908_ to set r0c3)
   pass  every cell within 25.0 um of a full set: 0 beyond, largest 24.99 um (u_clamp0.g_bit[43].u_and to set spine1)
   CHECK PASS spares-fault: 3 of 3 bad inputs fail

Each set's cells stand within 3.7 um of its centre, and each centre within
2.4 um of its site. The spare flip-flops are leaves of the built trees.

3 Cost
======

The table below lists the placed cells and the cost of the spares in the
final layouts of both releases.

============================  ==============  ==============  ==============  ==============
Figure                        Tile 2.0        Tile 2.1        Top 2.0         Top 2.1
============================  ==============  ==============  ==============  ==============
Placed standard cells         19,566          19,731          21,931          22,272
Of them spares                0               200             0               427
Placed cells without spares   19,566          19,531          21,931          21,845
Spare cell area               0               24.85 um2       0               53.53 um2
Cell area (sign-off)          2,949.4 um2     2,975.0 um2     2,954.2 um2     2,953.3 um2
Hold buffers                  536             485             1,446           1,828
============================  ==============  ==============  ==============  ==============

In the tile's sign-off power the 200 spares take 19.34 uW, of which 19.32
uW are the clock pins of the 16 flip-flops and 0.024 uW leakage. The tile
takes 5.899 mW against 5.918 mW in release 2.0: the change of layout moved
more than the spares cost. The spare area is 0.84% of the tile's cell area
and 1.8% of the top's own.

4 Clock Transition
==================

The clock slew check (``make check-gates``) holds every clock pin to the 80
ps that the mode files set. Its worst figures are listed below.

================  ==============  ==============  ==============
Level             SS              TT              FF
================  ==============  ==============  ==============
Tile              78.9 ps         50.5 ps         36.0 ps
Top               70.9 ps         57.3 ps         53.3 ps
================  ==============  ==============  ==============

The tile's SS figure leaves 1.1 ps, at an accumulator's gated clock pin.

5 Not Checked
=============

The review's changes (design review, section 7) were worked in the
router's timer on the first 2.1 layouts, not routed. The spine sets leave
no margin under 25 um.
