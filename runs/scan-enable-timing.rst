.. ============================================================================
.. scan-enable-timing.rst    scan_en timed at its budget, tile, top, flat
.. ============================================================================

=============================================
scan-enable-timing: scan_en Timed as Data
=============================================

Up to release 1.1, ``scan_en`` was held by case analysis in every mode, so
its paths to the SE pins were never timed. Each level now has a
``scan_enable`` mode in which ``scan_en`` is free and has the chain ports'
budget, 0 ps to 4000 ps from the mean register arrival at the top and 0 ps
to 5000 ps at the tile pin (Pitcairn-SSR Specification, section 11.1). Both
edges of ``scan_en`` are timed to every SE pin, setup at the next test_clk
edge and hold at the same one, at SS, TT and FF in the sign-off and at SS
and FF in flat timing.

1 Before
========

The new mode was first run on the release 1.1 databases, with the sign-off
configurations of both levels copied and the mode added
(``signoff run COPY --only slack,electrical``), and in flat timing of the
release 1.1 top with its tiles. The tile passed every item. The top failed
hold at every corner and the port buffer item.

.. code-block:: text

   FAIL  electrical   30 of 31 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        99 of 102 items passed
           fail hold/scan_enable/SS: -0.03671 ns (at least 0), scan_en to u_normalizer.color_high[2][2]$_DFF_P_/SE; 1 of 8720 endpoints miss
           fail hold/scan_enable/TT: -0.030697 ns (at least 0), scan_en to u_normalizer.color_high[2][2]$_DFF_P_/SE; 1 of 8720 endpoints miss
           fail hold/scan_enable/FF: -0.030112 ns (at least 0), scan_en to u_normalizer.color_high[2][2]$_DFF_P_/SE; 11 of 8720 endpoints miss

The port drove two tree buffers and the SE pin of
``u_normalizer.color_high[2][2]``, a flip-flop placed next to the port at
the south edge. That pin had the port's 9 ps of wire delay against a clock
that reaches its flip-flop 30 ps after the mean register arrival at FF. The
other ten misses at FF (4.1 ps to 4.2 ps) are the SE pins of
``u_normalizer.color_low`` and ``color_high`` flip-flops one BUFx4 behind
the port. The rest of the tree is the one that repair built after the scan
swap: 282 buffers in up to 26 levels to 2,538 SE pins and the 8 tile pins,
with at most 21 loads a net. Flat timing of the same netlists gave the same
endpoints.

.. code-block:: text

   flat scan_enable FF scan_en hold top -30.8 ps at u_normalizer.color_high[2][2]$_DFF_P_/SE
   flat scan_enable FF scan_en hold tiles 173.6 ps at u_tile7/u_input.hold_cb[8]$_SDFFE_PP0P_/SE
   flat scan_enable FF tns 0.0 ps and -62.4 ps, 0 and 12 of 72585 endpoints failing, 0 registers unclocked
   flat scan_enable SS scan_en hold top -24.3 ps at u_normalizer.color_high[2][2]$_DFF_P_/SE
   flat scan_enable SS tns 0.0 ps and -24.3 ps, 0 and 1 of 72585 endpoints failing, 0 registers unclocked

The tile's port drives an INVx4 and a BUFx3 of its own repair tree, so no
SE pin hangs on the port net. Its worst ``scan_en`` hold alone is +15.2 ps
at FF and +39.5 ps at SS, against 0 ps at the tile pin, at the SE pins of
``u_input.hold_cb`` (diagnostic sessions on the sign-off's own timing
scripts, with a report of the paths from ``scan_en`` added). Inside the flat top the tiles' SE
pins keep 173.6 ps at FF and 369.1 ps at SS, because the top's tree lies
ahead of them.

2 Fix
=====

The tile needs no change. The top's fix is part of the test mode ECO (run
record eco-scan): one BUFx4 at the port takes all three loads, a BUFx2
goes ahead of the 11 SE pins behind the first tree buffer, and three BUFx2
in series go ahead of the SE pin of ``color_high[2][2]``. The ECO judged
each SE pin against a 10 ps margin in the new mode, and no released cell
moved.

3 After
=======

The sign-off of the ECO top (configuration ``ssr_top_scan``, run record
release-1.2) and the sign-off of the tile, both with the new mode, passed
every item. The worst ``scan_en`` paths below come from the sign-off's own
timing sessions with a report of the paths from ``scan_en`` added, and from
flat timing of the release 1.2 top with its tiles. Slacks are in ps.

======================================  =========  =========  =========  =========
Path                                    Hold SS    Hold SS    Hold FF    Hold FF
                                        before     after      before     after
======================================  =========  =========  =========  =========
top sign-off, into the top's SE pins    -36.7      +79.4      -30.1      +24.3
tile sign-off, into the tile's SE pins  +39.5      +39.5      +15.2      +15.2
flat, into the top's SE pins            -24.3      +93.0      -30.8      +24.2
flat, into the tiles' SE pins           +369.1     +404.5     +173.6     +189.7
======================================  =========  =========  =========  =========

The worst setup slack of ``scan_en`` is 4172.8 ps at SS into the top
(``u_flush.tile_count[16]``) and 3809.4 ps into the tiles, against the
4000 ps budget of a 10 ns cycle. The worst hold of the whole scan_enable
mode is that of shift and capture, +9.8 ps at FF in the top's sign-off and
+7.3 ps at FF flat, on SI paths that the ECO did not touch. The electrical
items of the new mode pass at every corner at both levels, with no pin over
its slew or capacitance limit, and the port buffer item passes.

.. code-block:: text

   flat scan_enable FF scan_en hold top 24.2 ps at u_normalizer.color_high[2][2]$_DFF_P_/SE
   flat scan_enable FF scan_en hold tiles 189.7 ps at u_tile7/u_input.hold_cb[8]$_SDFFE_PP0P_/SE
   flat scan_enable FF tns 0.0 ps and 0.0 ps, 0 and 0 of 72589 endpoints failing, 0 registers unclocked
   PASS: flat timing of scan_enable at FF

4 Not Checked
=============

* The tile's timing views carry no ``scan_en`` arcs, so the top's sign-off
  does not time the tile SE pins. Flat timing does.
* Flat timing runs SS and FF only, the sign-off SS, TT and FF.
* ``test_mode`` stays held by case analysis, so its own changes are not
  timed. The test mode checker in the shift and capture benches holds the
  rule that it changes only with every clock low.
