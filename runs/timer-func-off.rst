.. ============================================================================
.. timer-func-off.rst    Router's timer against sign-off timer, func_off
.. ============================================================================

==========================================================
timer-func-off: Router's Timer against the Sign-off Timer
==========================================================

1 Readings
==========

The routed top of run record top-signoff was timed in func_off at SS by the
router's timer and by the sign-off timer. Both read the same netlist, the
flow's SPEF of the top, the kit's SS Liberty, the tile's SS view and the
func_off SDC. The path from ``u_normalizer.normal_low[2][0]`` to
``u_normalizer.normal_mean[2][8]`` reads -149.2 ps in the router's timer and
+44.2 ps in the sign-off timer. The sign-off run itself reads +48.5 ps on
this endpoint, on its own extraction. The +39.0 ps that was quoted for the
sign-off timer before is the worst slack of the flat design, at
``u_input.band_in_use[6]``, and not that of this path.

2 Arc by Arc
============

Both reports have zero clock source latency, 30 ps of uncertainty and the
same 5% derates on every arc. Net delays agree within 0.001 ps, the clock
arcs within 0.6 ps and the CRPR credit within 0.6 ps (50.2 ps against
50.8 ps). Both timers hold the same 8,623 pins constant under the case
analysis (3,267 in func_on). The generated clock ``clk_cfg`` takes no part
in the path, and both timers warn alike that it has no path from
``clk_core`` at its port.

The data arcs agree up to ``_17509_``. From the full adder ``_17515_`` on,
every cell arc in the router's timer is 0.4 to 12.7 ps slower, with a slew
that is 0.5 to 3.5 ps larger, until the two reports leave ``_17557_`` by
different branches. The data arrival is 192.4 ps later in all. Some of the
differing lines follow, with the router's timer first.

.. code-block:: text

     2    1.644   68.074   41.927  590.559 ^ _17515_/CON (FAx1_ASAP7_75t_L)
     2    1.644   65.822   36.345  585.497 ^ _17515_/CON (FAx1_ASAP7_75t_L)

     2    1.925   37.538   25.088  615.729 v _17516_/Y (OAI22x1_ASAP7_75t_SL)
     2    1.925   34.103   16.799  602.377 v _17516_/Y (OAI22x1_ASAP7_75t_SL)

     2    1.621   25.792   51.025  890.439 v _17535_/Y (AO331x1_ASAP7_75t_SL)
     2    1.621   24.012   38.318  826.148 v _17535_/Y (AO331x1_ASAP7_75t_SL)

                                  1482.548   data arrival time
                                  1290.150   data arrival time

3 Cause
=======

The router's timer adds a delay and a slew to the arcs of a gate whose
inputs it takes to switch together, and the sign-off timer has no such term.
In func_off the clamps hold the tile return at 0, and the router's timer
lets these constants act across the return register and the four
``field_delay`` stages, so that it times the normalizer's gates as if their
inputs switched together. In func_off those gates never switch. No
constraint is read differently by the two timers. The small runs below
narrowed the cause, each in a folder of its own.

======================================================  ==============
Run                                                     Path slack
======================================================  ==============
func_off as written                                     -149.2 ps
func_off, joint-input term off                          +44.1 ps
func_off without the tile clock gate's case analysis    -149.2 ps
func_off without the clamps' case analysis              +43.6 ps
func_off, clamps of tiles 0 to 6 only                   +43.6 ps
func_off, clamp of tile 7 only                          +43.6 ps
func_on                                                 +43.6 ps
func_on, return merge outputs held at 0                 -149.2 ps
func_on, ``field_delay`` D pins held at 0               -68.6 ps
======================================================  ==============

With the term off, the path agrees with the sign-off timer within 0.6 ps on
every arc. The term, its report lines and a script that shows it are in
Pitcairn-SSR Tools, section 6.1.

4 Effect on the Flow
====================

The flow repairs against func_on. The whole top reads as follows in each
timer, at SS on the same files.

=================================  ==============  =============  ===============
Reading                            Worst setup     Setup TNS      Failing setup
                                                                  endpoints
=================================  ==============  =============  ===============
func_off, router's timer           -149.2 ps       -13,669 ps     192
func_off, term off                 +38.7 ps        0              0
func_off, sign-off timer           +38.1 ps        0              0
func_on, router's timer            +38.7 ps        0              0
func_on, sign-off timer            +39.6 ps        0              0
flat func_off, router's timer      -149.2 ps       n/a            n/a
flat func_off, term off            +39.6 ps        n/a            n/a
flat func_off, sign-off timer      +39.0 ps        n/a            n/a
=================================  ==============  =============  ===============

In func_on the term makes the router's timer read 67 normalizer setup
endpoints up to 13.8 ps and 329 hold endpoints up to 29.0 ps worse than the
sign-off timer. This costs repair effort, not sign-off slack. A repair
against func_off would chase 192 setup failures that the sign-off does not
see, so func_off stays out of the flow's repair unless the term is off.

Port delays differ for a second reason. The router's timer takes the early
arrival at a reference pin for setup and the late one for hold, and the
sign-off timer the other side, so the router's timer reads 175 port
endpoints 3.4 to 60 ps worse in func_off (Pitcairn-SSR Tools, section 6.2).
The flow also reads its SDC before the parasitics, so its port delays
reference ``u_normalizer.field_delay[0][38]``, where the sign-off, which
reads its parasitics first, takes ``u_normalizer.color_high[1][16]``. The
two pins arrive 2.5 to 2.9 ps apart.

5 Changes
=========

No flow script or constraint was changed, since both timers read the
constraints of this path alike. The finding and the script that shows it
were added to the tools.

6 Not Checked
=============

The comparison was made at SS only, in func_off and func_on, and not at TT
or FF or in shift mode. The sign-off timer read the written netlist rather
than the database, and the flow's SPEF rather than the sign-off's own
extraction. How the router's timer decides which inputs switch together was
inferred from the runs above and not read from the tool. In func_on, with
the term off, the router's timer still reads about 280 hold endpoints
(``u_input``, ``u_control`` and the tiles' scan inputs) 1.0 to 2.2 ps better
than the sign-off timer, which the flow's 10 ps hold margin covers. This and
the 0.5 ps of launch clock that comes from a larger slew at the clock mux
output in the sign-off timer were not traced further.
