.. ============================================================================
.. capture-timing.rst    Scan capture timed flat across the hierarchy
.. ============================================================================

==========================================
capture-timing: Scan Capture, Flat Timing
==========================================

Capture mode (test_mode 1, scan_en 0, test_clk through both root clock
muxes) was added to the flat timing as a fourth mode, with its constraints
in ``constraints/ssr_top_capture.sdc``. Every run below read the routed top
and tile netlists and parasitics of run record own-checks in OpenSTA, one
session for each mode and corner, as the check-flat target does.

The first capture run passed at both corners with exactly the figures of
shift mode.

.. code-block:: text

   flat capture SS setup 5224.2 ps hold 26.2 ps
   PASS: flat timing of capture at SS
   flat capture FF setup 5614.6 ps hold 8.2 ps
   PASS: flat timing of capture at FF

No path of that run reached a tile register. The tile clock left the clock
gate as a falling edge only, and check_setup listed about 42,000
unconstrained endpoints (every tile register, the return registers and the
tile chain outputs).

.. code-block:: text

   report_arrival u_tile_clock_gate.u_icg/GCLK
   (test_clk v) r ---:--- f 5059.48:5071.92

The kit's Liberty gives the clock gate (ICGx2) three arcs from CLK to GCLK.
The only one that carries the rising edge has no condition, and one of the
falling-edge arcs has the condition ``(ENA) + (!ENA * SE)``. The timer drops
an unconditional arc whenever a conditional arc between the same pins
evaluates to 1, and with test_mode at 1 on SE that condition holds whatever
ENA is. The rising edge of test_clk therefore never reached the 21,576 tile
registers, so every check inside the tiles and on the spine and return
paths was missing without a message. Shift mode also has test_mode at 1, so
the shift figures of run record own-checks leave out the tiles as well. The
functional modes hold SE at 0, where the condition stays open, and are not
affected. The sign-off reads the register libraries from a run-time copy
without that condition (its capture report shows GCLK rising), so its own
slack figures never had this gap.

The flat timing now reads each register library from a run-time copy
without that condition, as the sign-off does. It also counts every register
whose clock pin switches but sees no clock on its active edge, and fails
when there is one. Clock pins that a mode holds constant (the tiles in
func_off) are left out. Read with the kit's libraries unchanged, the new
check fails as it should.

.. code-block:: text

   unclocked: u_tile0/g_lane[0].u_lane.covered4$_DFF_P_/CLK
   flat capture FF setup 5614.6 ps hold 8.2 ps
   flat capture FF tns 0.0 ps and 0.0 ps, 0 and 0 of 48469 endpoints failing, 21576 registers unclocked
   FAIL: flat timing of capture at FF

The capture figures before and after the change are listed below. Slacks
are in ps. Before the change the script printed only the worst slacks, so
the totals and counts of that row come from diagnostic sessions on the same
files. At SS no tile register had an arrival on its active edge there.

=======  ======  ==========  =========  =========  =========  ===============  ==========
Corner   Run     Setup WNS   Setup TNS  Hold WNS   Hold TNS   Endpoints        Unclocked
                                                              failing, of
=======  ======  ==========  =========  =========  =========  ===============  ==========
SS       before  +5224.2     0          +26.2      0          0 of 48,469      21,576
SS       after   +5224.2     0          +26.1      0          0 of 48,469      0
FF       before  +5614.6     0          +8.2       0          0 of 48,469      21,576
FF       after   +5614.6     0          +7.3       0          0 of 48,469      0
=======  ======  ==========  =========  =========  =========  ===============  ==========

The worst setup slack in capture is the 6000 ps bound from ``core_rst_n``.
The worst hold path at FF runs from ``s_axil_awaddr[1]`` to
``u_control.write_addr_q[1]``, as before, and lost 0.9 ps because the port
budget now counts from a tile register near the mean of all 24,122
registers (early arrival 218.1 ps) against the clk_cfg register's 255.1 ps.
At SS the worst hold path lies inside tile 0, at +26.1 ps. With the change,
shift mode gives the same figures as capture (+5224.2 ps and +26.1 ps at
SS, +5614.6 ps and +7.3 ps at FF). The four functional runs gave the figures of
run record own-checks again (func_on +23.8 ps setup at SS and +10.3 ps hold
at FF, func_off +39.0 ps and +10.5 ps).

The worst hold slack between the groups of registers is listed below, in
capture and in func_on, from diagnostic sessions on the same files with the
same libraries. Paths between the former clock domains are timed on one
clock in capture.

===============================  ==========  ==========  ==========  ==========
Paths                            Capture SS  func_on SS  Capture FF  func_on FF
===============================  ==========  ==========  ==========  ==========
clk_cfg root to clk_core root    +158.8      +156.4      +54.5       +53.4
clk_core root to clk_cfg root    +38.7       +33.3       +19.2       +16.7
top to tiles (spine)             +122.3      +122.3      +46.5       +46.5
tiles to top (return)            +115.0      +115.0      +48.4       +48.4
inside the tiles                 +26.1       +26.1       +10.3       +10.3
inside the top, clk_core root    +31.2       +31.2       +10.5       +10.5
inside the clk_cfg root          +48.3       +48.3       +11.8       +11.8
===============================  ==========  ==========  ==========  ==========

The mean clock arrival of each group of registers is listed below, in ps.

===========================  =========  ==========  ==========  ==========  ==========
Group                        Registers  Capture SS  func_on SS  Capture FF  func_on FF
===========================  =========  ==========  ==========  ==========  ==========
top, clk_core root           2,457      382.4       378.5       236.1       235.9
tiles                        21,576     397.7       393.9       235.3       235.1
clk_cfg root                 89         409.5       407.1       238.0       238.6
===========================  =========  ==========  ==========  ==========  ==========

In capture, test_clk reaches both root muxes from one input buffer, so the
paths between the former domains get reconvergence credit for it and keep
1 to 5 ps more hold slack than in func_on. The clk_cfg balance was made on
placement estimates, and on the routed trees the clk_cfg registers arrive
about 27 ps after the top's clk_core registers at SS in both modes. No path
fails, so neither the clock tree nor the hold repair was changed.

The capture mode was also tried in the top's sign-off configuration, in a
copy that includes the same limits file, with a capture [[mode]], capture
[[timing.port]] entries equal to the shift budgets, and the test-mode reset
crossing extended to capture. ``signoff run COPY --only timing,crossings``
passed every item (the summary lines follow). The tile needs no capture
mode, because it has no test_mode input and its func mode times the same
paths with the same hold budgets at a tenth of test_clk's period.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 71 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  electrical   25 of 25 items passed, 173 s
   PASS  slack        81 of 81 items passed, 173 s
   PASS  corners      17 of 17 items passed, 173 s
   PASS  clocks       26 of 26 items passed, 506 s
   PASS  constrained  33 of 33 items passed, 506 s
   PASS  exceptions   3 of 3 items passed, 506 s
   PASS  sdc          40 of 40 items passed, 506 s
   SIGNOFF PARTIAL ssr_top (not signed off): 9 passed; not run: lock, design, ...

Its capture items include the lines below. The sign-off times the tiles by
their views, so its figures leave out the paths inside the tiles.

.. code-block:: text

   hold/capture/SS    0.03049 ns, u_normalizer.u_recip.recip[0]$_DFF_P_/QN to u_normalizer.field_delay[3][48]$_DFF_P_/SI
   hold/capture/FF    0.009763 ns, u_input.beat_q[168]$_SDFFE_PP0P_/QN to u_input.beat_q[42]$_SDFFE_PP0P_/SI
   endpoints/capture  0 endpoints are unconstrained
   other/core_rst_n   520 crossings

What was not checked:

* The change of scan_en between the last shift edge and the capture edge.
  scan_en is held by case analysis in every mode, so its paths to the scan
  enable pins are never timed. A diagnostic session with scan_en timed as a
  test_clk input (4000 ps and 0 ps against the mean register arrival) failed
  hold on 12 endpoints at FF (worst -30.8 ps) and on one at SS (-24.4 ps).
  The worst is ``u_normalizer.color_high[2][2]``, whose SE pin hangs on the
  port net itself. Whether a tester changes scan_en that close to a clock
  edge is not settled.
* The TT corner, which the flat timing does not run.
* ``make check-flat`` itself. Every file ``constraints/ssr_top_*.sdc`` enters
  the top's stamps, so the new file makes make rebuild the top layout first.
  Each mode and corner was run by calling the timer on the script directly.
* The interface specification does not yet list capture among the modes,
  nor that the tester holds both resets high through the capture cycle.
