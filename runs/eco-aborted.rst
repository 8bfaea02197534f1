.. ============================================================================
.. eco-aborted.rst    STATUS.ABORTED from the spares of the 2.1 top
.. ============================================================================

=======================================
eco-aborted: STATUS.ABORTED ECO
=======================================

Release 2.2 adds STATUS bit 5, ABORTED (Interface Specification, section
7.2), to the routed release 2.1 top in metal alone (Pitcairn-SSR
Specification, section 14). ``flow/eco_aborted.tcl`` reads the 2.1 top's
final database, wires the change from the spares of the control and
west_north sets, joins the two used flip-flops to chains in metal, routes
the changed nets again and writes its own database, DEF, netlist and SPEF.
The GDS, LEF and timing views are written as for the release. The figures
below are from the ECO of the working build at commit ``50f4516``, which the
release build repeats (run record release-2.2).

1 Mapping
=========

The script found the released nets listed below, by register name and by
structure.

.. code-block:: text

   clamp_next           _14125_     first copy of clamp_en's D, west block
   idle_n               _02514_     u_flush.idle_q/QN
   cfg_phase_n          _02533_     u_control.cfg_phase_q/QN
   cfg_phase_seen_n     _02532_     u_control.cfg_phase_seen_q/QN
   core_reset           _04615_     u_core_reset_sync.u_final_mux/Y
   write_data5_n        _00094_     u_control.write_data_q[5]/QN
   request_negated      _02269_ _02442_   write_strb_q[0]/QN, write_addr_q[3]/QN
   request_plain        net2810 _04633_ _02441_   cfg reset, transfer decode, write_addr_q[2]/QN
   status_select        _04648_     AND4 on read_addr_q[2]/QN
   read_bit5            _04667_     released term of s_axil_rdata[5]

Each new gate takes the spare listed below. No cell was added, moved or
removed, and no hold buffer was needed.

==================================  ===========  ==========================================
Spare                               Kit cell     Function
==================================  ===========  ==========================================
spare_control_clk_cfg_flop_0        SDFHx1       abort_clear_q (clk_cfg)
spare_control_nor3x1_0              NOR3x1       data[5], strobe[0] and address[3] term
spare_control_and4x1_0              AND4x1       write request of bit 5
spare_control_xnor2x1_0             XNOR2x1      cfg_edge_next
spare_control_nor2x1_0              NOR2x1       clear
spare_control_invx1_0               INVx1        aborted for the read
spare_control_ao21x1_0              AO21x1       read bit 5
spare_west_north_clk_core_flop_0    SDFHx1       aborted (clk_core)
spare_west_north_nand2x1_0          NAND2x1      ~(clamp_next and not IDLE)
spare_west_north_invx1_0            INVx1        set
spare_west_north_nor2x1_0           NOR2x1       hold (aborted and not clear)
spare_west_north_oai21x1_0          OAI21x1      ~next state
spare_west_north_invx1_1            INVx1        next state
==================================  ===========  ==========================================

The clk_cfg flip-flop joins chain 35 ahead of ``u_control.cfg_phase_q``,
and the clk_core flip-flop chain 32 ahead of ``u_flush.first_line_q[1]``,
each on the SE net of the flip-flop that it precedes.

.. code-block:: text

   chain 32    821 flops,   820 before
   chain 35     86 flops,    85 before
   nets rerouted   32
   route DRC       0

2 Masks
=======

``scripts/def_wire_diff.py`` compares the wiring of the 2.1 top's final
DEF with the ECO's. It finds the 32 nets that the script rerouted and one
neighbour (``net2766``) that the router moved, and no change to special
nets or fill. The signal wire on each layer of the changed nets is listed
below.

=====  ==============  ==============
Layer  Before (um)     After (um)
=====  ==============  ==============
M2     41.6            51.9
M3     84.3            153.0
M4     9.8             18.4
M5     35.5            79.2
M6     0               2.3
M7     0               135.7
=====  ==============  ==============

The change therefore opens M2 to M7 and the vias V1 to V6, and M1 too,
since the sign-off's frozen check counts the lower enclosure of each new V1
on a cell pin as an M1 change (a first run with M1 kept failed on 25 such
vias). It keeps the base layers, V0, and V7, M8, V8 and M9. The global
router was held to M2 to M4, and the detailed router took the clear and the
flag, which run about 75 um between the two sets, to M7.

3 Timing of the New Paths
=========================

The ECO script's own report after extraction gives the slacks below in ps.

=========================================  ========  ========  =======  =======
Endpoint (D pin)                           Setup SS  Setup FF  Hold SS  Hold FF
=========================================  ========  ========  =======  =======
abort_clear_q (spare_control, clk_cfg)     +672.1    +872.7    +115.5   +46.6
aborted (spare_west_north, clk_core)       +485.3    +736.1    +71.1    +37.0
s_axil_rdata[5]                            +410.8    +741.3    +113.5   +37.6
=========================================  ========  ========  =======  =======

4 Before and After
==================

The top's sign-off figures before the ECO (release 2.1 configuration) and
after it (release 2.2 configuration) are listed below, from the working
build.

==============================  ==================  ==================
Figure                          Release 2.1 top     Release 2.2 top
==============================  ==================  ==================
Sign-off                        28 checks passed    SIGNOFF PASS, 30
                                (levels: see        checks
                                top-2.1)
Frozen check                    n/a                 11 of 11 items, 0
                                                    changes
Cells added, removed, moved     n/a                 0, 0, 0
Nets rerouted                   n/a                 33 (goal 36)
Power with tiles / own          51.382 / 4.038 mW   51.384 / 4.040 mW
Setup at SS / hold at FF        +44.1 / +10.2 ps    +44.3 / +10.2 ps
Lines / branches covered        98.98% / 97.84%     98.99% / 97.91%
DRC markers judged / stock      0 / 124,269         0 / 124,278
==============================  ==================  ==================

5 Not Checked
=============

The wiring of M2 to M7 was not held to its release state by splicing, so
the change opens those masks. The ECO's own timing report uses the
router's extraction, and the sign-off's extraction gave the figures above.
