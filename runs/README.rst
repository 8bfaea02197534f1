.. ============================================================================
.. README.rst    Pitcairn-SSR run table
.. ============================================================================

=================
Pitcairn-SSR Runs
=================

Each run that decided something is listed below, with the stage it reached
and its main figures. Slacks are in ps at SS in the main mode, with hold at
FF where the run reached a clock tree. Each name is a run record in this
folder.

==================  =========  ===============  ===========  ========  ========  =====  ===========
Run                 Level      Stage reached    WNS          TNS       Hold      Over-  Area (um2)
                                                                                 flow
==================  =========  ===============  ===========  ========  ========  =====  ===========
synth-first         tile       synthesis        0 (est.)     n/a       n/a       n/a    2,597
synth-first         top        synthesis        +3 (est.)    n/a       n/a       n/a    1,681 own
top-place-first     top        global route     -923         n/a       n/a       254k   n/a
top-place-spine     top        clock tree       -127         -242      -14       8,071  n/a
tile-route-first    tile       GDS, sign-off    +27.7        0         +10.1     0      2,920
top-route-first     top        GDS, sign-off    +41.0        0         +9.8      0      2,803 own
tile-signoff        tile       SIGNOFF PASS     +27.7        0         +10.1     0      2,920
top-signoff         top        SIGNOFF PASS     +41.0        0         +9.8      0      2,803 own
own-checks          flat       own checks       +23.8        0         +8.2      n/a    n/a
timer-func-off      top        timer study      +44.2 path   0         n/a       n/a    n/a
ir-rows             both       power and IR     n/a          n/a       n/a       n/a    n/a
capture-timing      flat       capture timed    +5224.2      0         +7.3      n/a    n/a
views               top        views checked    n/a          n/a       n/a       n/a    n/a
signoff-clean       both       SIGNOFF PASS     +41.0        0         +9.8      0      2,803 own
release-1.0         both       release PASS     +41.0        0         +9.8      0      2,803 own
==================  =========  ===============  ===========  ========  ========  =====  ===========

The rows from own-checks to views read the layouts of top-signoff and
tile-signoff again and built none. signoff-clean rebuilt both levels from a
clean checkout, byte for byte the same, and release-1.0 ran on that build;
their figures are the top's, with the tile's in those records. Flat rows give the worst of every mode,
the hold of own-checks leaving out the tiles in shift (run record
capture-timing).

DRC counts are given in the records of the runs that reached GDS. Both
routed databases had no router violation and no DRC marker beyond the rules
that stock ASAP7 blocks break.
