.. ============================================================================
.. views.rst    Hand-off views and the top's timing view
.. ============================================================================

==========================================
views: Hand-off Views and the Timing View
==========================================

1 Hand-off Views
=================

``make handoff`` gathers the views of both levels in ``build/handoff``,
one folder a level, and writes ``build/handoff/MANIFEST.tsv``. The manifest
gives every file with its size, its SHA-256, the commit that the checkout
stood at, whether the working tree differed from it, the file it was made
from and the make target that builds that file. The SDC of each mode is
written by the router from the final database, with the mode file's shared
pieces resolved and the clocks propagated.

The run was made on copies of the routed databases of both levels (the
layouts of run records tile-signoff and top-signoff), with the layout files
held as old (``make -o``) so that only the gathering ran. It took 6 s. The
files it delivered are listed below, where NAME is ssr_tile or ssr_top and
LEVEL is tile or top.

=================  ============  ============  ===========
File               Tile (bytes)  Top (bytes)   Made by
=================  ============  ============  ===========
NAME.gds           27,391,704    64,630,978    gds-LEVEL
NAME.v             2,439,850     2,507,739     final-LEVEL
NAME.spef          19,082,830    30,613,848    final-LEVEL
NAME.lef           48,921        96,559        views-LEVEL
NAME.lib (SS)      821,810       1,335,705     views-LEVEL
NAME_tt.lib        865,749       1,280,644     views-LEVEL
NAME_ff.lib        858,052       1,281,153     views-LEVEL
NAME.upf           1,816         2,544         handoff
NAME_func.sdc      134,774                     handoff
NAME_func_on.sdc                 269,404       handoff
NAME_func_off.sdc                346,665       handoff
NAME_shift.sdc     134,783       264,889       handoff
=================  ============  ============  ===========

The manifest names commit ``194dd47`` and marks it modified, since the
working tree held uncommitted files when it ran. A missing input stops the
target. With the tile's TT view moved away it ended as follows.

.. code-block:: text

   cp: cannot stat 'build/h_handoff/ssr_tile/ssr_tile_tt.lib': No such file or directory
   make: *** [Makefile:219: build/h_handoff/handoff/ssr_tile/ssr_tile_tt.lib] Error 1

2 Timing View Against Flat Timing
==================================

2.1 Method
----------

``make check-views`` compares the top's SS view with flat timing of the top
and its eight tiles in func_on at SS. The flat netlists, parasitics and
constraints are those of the flat timing check. Each port arc is timed in
the flat netlist and read from the view at the same slews and load.

A first timer session records the slew that the constraints' input drivers
give at every input. A second one reads the constraints without drivers,
sets those slews at the inputs and times every arc from the ports, as the
view was written. For each input and edge it takes the worst setup and the
worst hold path to a register, and for each output, launching clock and
edge the latest and the earliest path from a register. The arc values are
found as follows.

=================  ============================================================
Arc                Flat value
=================  ============================================================
Setup              port to D delay + setup time - early capture clock latency
Hold               late capture clock latency + hold time - port to D delay
Clock to output    latest (late) or earliest (early) arrival at the port
=================  ============================================================

The view is read the way the timer of the level above reads it. A check
table is taken at the clock port's slew and the data port's slew. A clock to
output table is taken at the clock port's slew and at the outside load
(10 fF) plus the output pin's own capacitance, which the timer adds, and is
scaled by the constraints' cell derates (1.05 late, 0.95 early). The
asynchronous inputs rail_pgood, core_rst_n and cfg_rst_n are launched by the
clock of their synchronizer with their bound removed, because the view gives
them setup arcs. Their hold stays false on both sides. Every port and every
arc must exist on both sides, and no difference may exceed 5 ps.

2.2 Results
-----------

The check compared 571 ports (362 inputs, 209 outputs) and 1,848 arcs, and
passed. Its summary follows.

.. code-block:: text

   liberty 1848 arcs compared from 1848 flat paths, bound 5.0 ps
   kind    arcs   largest     mean  port
   setup    508     -1.38    -0.11  scan_in[24] fall (u_tile6/u_input.hold_cc[7]$_SDFFE_PP0P_/SI)
   hold     504     -1.05    -0.37  s_axil_arvalid fall (u_control.read_ready_q$_SDFF_PP0_/D)
   late     418     -1.03    -0.39  scan_out[35] fall (u_control.cfg_phase_q$_SDFF_PP0_/QN)
   early    418     -1.02    -0.27  scan_out[34] fall (u_normalizer.u_recip.seed_q2[0]$_DFF_P_/QN)
   PASS: abstract against flat timing, largest difference 1.38 ps

A difference is the view's value less the flat one. The largest difference
is 1.38 ps, on a tile chain input whose first register sits in tile 6, so
the tile's own view inside the top's view holds to flat timing as well.
Eighty bits of ``s_axis_surfel_tdata`` reach no register, and they have no
arc on either side.

2.3 First Readings
------------------

The first reading of the clock to output arcs took the tables at the outside
load alone and without derates. It gave differences of -66.88 ps (late) and
+35.79 ps (early). Every late arc was at most 1/1.05 of the flat figure and
every early one at least 1/0.95 of it, so those arcs carry no OCV derate.
The setup and hold arcs matched within 1.4 ps, so they do carry it. The
timer of the level above scales a clock to output arc by its own cell
derate and leaves check arcs alone. A wrapper netlist around the view, timed
with propagated clocks, confirmed it: with 1.05 set, the arrival at
``scan_out[33]`` grew from 721.48 ps to 757.55 ps, and the setup time of
``s_axis_surfel_tvalid`` stayed at 41.59 ps.

With the derates applied, 111 arcs still differed by up to 21.47 ps, all at
outputs whose own wire from the driver holds 5.97 to 13.29 fF (8.06 fF at
``scan_out[33]``).
The view gives that wire as the output pin's capacitance, and the timer adds
it to the load. Its delay calculation for the wrapper shows the sum.

.. code-block:: text

   clk_core ^ -> scan_out[33] ^
   ------- input_net_transition = 0.000
   |       total_output_net_capacitance = 18.056
   Table value = 721.477

Neither finding is a fault of the view, which is right for a level above
that times it with the same derates. The check reads it the same way now.
The first reading of setup also gave -1000.25 ps at ``scan_in[35]``, whose
data is launched by clk_core and captured by clk_cfg. The check took the
data delay as the path's end arrival, which counted the launch edge at
1 ns, less its start point's arrival, which did not. It now takes both
arrivals from the path points.

The readings before and after are listed below. The middle column was
computed from the first run's figures.

=====  ==================  ===================  ============
Arc    First reading (ps)  With derates (ps)    Final (ps)
=====  ==================  ===================  ============
setup  -1000.25            -1000.25             -1.38
hold   -1.05               -1.05                -1.05
late   -66.88              -21.47               -1.03
early  +35.79              -19.77               -1.02
=====  ==================  ===================  ============

2.4 Bad Inputs
--------------

Copies of the view with one arc edited and with one pin removed both made
the check fail. With the late rising clock to output table of
``m_axis_pix_tvalid`` 20 ps later it gave the following lines.

.. code-block:: text

   late     418    +20.91    -0.34  m_axis_pix_tvalid rise (u_pixel_output.m_axis_pix_tvalid$_SDFF_PP0_/QN)
     late: 1 arcs differ by more than 5.0 ps, worst +20.91 ps at m_axis_pix_tvalid
   FAIL: abstract against flat timing, 1 faults, largest difference 20.91 ps

With the pin ``s_axil_rvalid`` removed it reported the port and its four
flat arcs as missing from the view. A flat file cut short of its last line
fails as an unfinished session.

3 Not Checked
==============

- ``make handoff`` was run from a clean checkout later, in run record
  signoff-clean, and not in this run.
- Only the top's SS view in func_on was compared here. The FF view was added
  to check-views afterwards (largest difference 0.74 ps at FF on the same
  layouts). The TT view, the func_off and shift modes and the tile's own
  views were not compared.
- The view's clock tree arcs, which a level above with ideal clocks
  subtracts, were not compared. The comparison assumes a level above that
  propagates its clocks and sets the same cell derates.
- The asynchronous inputs were timed as setup to their synchronizers, not
  against their bound.
- The UPF, LEF and GDS were copied without a check of their own.
