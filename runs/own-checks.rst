.. ============================================================================
.. own-checks.rst    Project checks on the signed-off layouts
.. ============================================================================

========================================
own-checks: Project Checks on the Layout
========================================

The project's own checks were run on the layouts of commit ``7ab892c``,
the ones signed off in run records tile-signoff and top-signoff, with
``make checks check-flat``. Every check passed.

The summary lines follow.

.. code-block:: text

   CHECK PASS iso boot
   CHECK PASS iso traffic
   CHECK PASS shift: 36 chains, longest 818, 64 bits each
   CHECK PASS shift: 4 chains, longest 675, 64 bits each
   CHECK PASS ssr_tile SLVT 15.3% of 17740 cells, limit 32%
   CHECK PASS ssr_top SLVT 4.4% of 21135 cells, limit 32%
   CHECK PASS xprop: 454 cycles watched, 192 pixels, 3 screen tiles
   flat func_off FF setup 284.3 ps hold 10.5 ps
   flat func_off SS setup 39.0 ps hold 31.2 ps
   flat func_on FF setup 285.0 ps hold 10.3 ps
   flat func_on SS setup 23.8 ps hold 26.1 ps
   flat shift FF setup 5614.6 ps hold 8.2 ps
   flat shift SS setup 5224.2 ps hold 26.2 ps

The flat timing reads the top's final netlist with the eight routed tile
netlists and their parasitics, so it times the paths across the tile pins
through the tile cells. Its worst setup, +23.8 ps in func_on at SS, is
17 ps below the top's sign-off figure, which times the tiles by their SS
view. Its worst hold, +8.2 ps in shift at FF, runs from
``s_axil_awaddr[1]`` to ``u_control.write_addr_q[1]``, an input that shift
mode times against test_clk with no outside delay. The sign-off read 9.8 ps
there.

The shift figures above leave out every tile register. With test_mode at 1
the timer read the clock gate's conditional arc so that no rising edge of
test_clk reached the tiles, without a message. Run record capture-timing
gives the cause and the fix, after which shift reads +26.1 ps hold at SS and
+7.3 ps at FF, with every register clocked.

Each check was seen to fail on a bad input. For flat timing that input is
the constraints of func_on with clk_core at 800 ps (``tests/cases``), which
gave:

.. code-block:: text

   flat func_on SS setup -176.2 ps hold 26.1 ps
   FAIL: flat timing of func_on at SS

An earlier attempt ran the flat timing in the router's own timer, which read
the func_off normalizer paths 188 ps worse than OpenSTA on the same files.
The check therefore runs in OpenSTA, the sign-off's timer.
