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

==================  =====  =============  ==========  ====  =====  =====  ==============  ==========
Run                 Level  Stage reached  WNS         TNS   Hold   Over-  DRC             Area (um2)
                                                                   flow   judged / stock
==================  =====  =============  ==========  ====  =====  =====  ==============  ==========
synth-first         tile   synthesis      0 (est.)    n/a   n/a    n/a    n/a             2,597
synth-first         top    synthesis      +3 (est.)   n/a   n/a    n/a    n/a             1,681 own
top-place-first     top    global route   -923        n/a   n/a    254k   n/a             n/a
top-place-spine     top    clock tree     -127        -242  -14    8,071  n/a             n/a
tile-route-first    tile   GDS, sign-off  +27.7       0     +10.1  0      0 (record)      2,920
top-route-first     top    GDS, sign-off  +41.0       0     +9.8   0      0 (record)      2,803 own
tile-signoff        tile   SIGNOFF PASS   +27.7       0     +10.1  0      0 (record)      2,920
top-signoff         top    SIGNOFF PASS   +41.0       0     +9.8   0      0 (record)      2,803 own
own-checks          flat   own checks     +23.8       0     +8.2   n/a    n/a             n/a
timer-func-off      top    timer study    +44.2 path  0     n/a    n/a    n/a             n/a
ir-rows             both   power and IR   n/a         n/a   n/a    n/a    n/a             n/a
capture-timing      flat   capture timed  +5224.2     0     +7.3   n/a    n/a             n/a
views               top    views checked  n/a         n/a   n/a    n/a    n/a             n/a
signoff-clean       tile   SIGNOFF PASS   +27.7       0     +10.1  0      0 / 10,168      2,920
signoff-clean       top    SIGNOFF PASS   +41.0       0     +9.8   0      0 / 124,946     2,803 own
release-1.0         tile   release PASS   +27.7       0     +10.1  0      0 / 10,168      2,920
release-1.0         top    release PASS   +41.0       0     +9.8   0      0 / 124,946     2,803 own
eco-idle            top    SIGNOFF PASS   +40.9       0     +9.8   0      0 / 125,855     2,805 own
release-1.1         tile   release PASS   +27.7       0     +10.1  0      0 / 10,168      2,920
release-1.1         top    release PASS   +40.9       0     +9.8   0      0 / 125,855     2,805 own
scan-enable-timing  top    scan_en timed  +40.9       0     -30.1  n/a    n/a             2,805 own
eco-scan            top    SIGNOFF PASS   +40.8       0     +9.8   0      0 / 124,955     2,806 own
capture-sim         flat   capture sim    n/a         n/a   n/a    n/a    n/a             n/a
fault-sample        both   fault sample   n/a         n/a   n/a    n/a    n/a             n/a
release-1.2         tile   release PASS   +27.7       0     +10.1  0      0 / 10,168      2,920
release-1.2         top    release PASS   +40.8       0     +9.8   0      0 / 124,955     2,806 own
power-baseline      both   power split    n/a         n/a   n/a    n/a    n/a             n/a
tile-2.0            tile   SIGNOFF PASS   +31.4       0     +9.6   0      0 (judged)      2,949
top-2.0             top    SIGNOFF PASS   +39.6       0     +10.8  0      0 (judged)      2,954 own
release-2.0         tile   release PASS   +31.4       0     +9.6   0      0 / 10,467      2,949
release-2.0         top    release PASS   +39.6       0     +10.8  0      0 / 128,117     2,954 own
spares-2.1          tile   SIGNOFF PASS   +30.3       0     +5.2   0      0 / 10,436      2,975
top-2.1             top    SIGNOFF PASS   +44.1       0     +10.2  0      0 / 124,269     2,953 own
eco-aborted         top    SIGNOFF PASS   +44.3       0     +10.2  0      0 / 124,278     2,953 own
release-2.2         tile   release PASS   +30.3       0     +5.2   0      0 / 10,436      2,975
release-2.2         top    release PASS   +44.3       0     +10.2  0      0 / 124,278     2,953 own
release-2.1         tile   release PASS   +30.3       0     +5.2   0      0 / 10,436      2,975
release-2.1         top    release PASS   +44.1       0     +10.2  0      0 / 124,269     2,953 own
release-2.3         tile   release PASS   +21.7       0     +9.6   0      0 / 10,398      2,938
release-2.3         top    SIGNOFF PASS   +41.1       0     +10.2  0      0 / 128,030     2,943 own
==================  =====  =============  ==========  ====  =====  =====  ==============  ==========

The rows from own-checks to views read the layouts of top-signoff and
tile-signoff again and built none. signoff-clean rebuilt both levels from a
clean checkout, byte for byte the same, and release-1.0 ran on that build.
eco-idle is the STATUS.IDLE ECO on the routed top, signed off in its own
configuration, and release-1.1 rebuilt release 1.0 and the ECO from a clean
checkout and ran the release bars on the tile and the ECO top. Its top row
is the ECO configuration's. The release 1.0 top configuration also passed on
that build, with the figures of release-1.0.
scan-enable-timing gives the release 1.1 top in its first run with the
scan_enable mode, whose hold column is the worst ``scan_en`` path at FF.
eco-scan is the test mode ECO on the routed release 1.1 top, signed off in
its own configuration, and release-1.2 rebuilt releases 1.0 and 1.1 and the
ECO from a clean checkout and ran the release bars on the tile and the
release 1.2 top. capture-sim and fault-sample simulate the final netlists
and time nothing.
power-baseline splits the power of the release 1.2 sign-off runs by unit
and group. tile-2.0 and top-2.0 are the layout trials of release 2.0 in
``build/gated``, ending in the release layouts, and release-2.0 built them
again from a clean checkout, byte for byte the same, and ran the release
bars on both. The stock DRC markers of tile-2.0 and top-2.0 were not
counted.
spares-2.1 and top-2.1 are the layouts of release 2.1 in ``build/spares``
of the working build, and eco-aborted the STATUS.ABORTED ECO on that top,
signed off in its own configuration. The top-2.1 row is that of its whole
sign-off, which passed every check but levels, since the tile report that
it read came from a run whose record check still lacked its row; the
tile's next run passed whole. release-2.2 rebuilt both levels and the ECO
from a clean checkout, byte for byte the same, and ran the release bars on
the tile and the 2.2 top; release-2.1 rebuilt release 2.1 alone from a
clean checkout of ``8098543``, byte for byte the same, and ran the release
bars on the tile and the 2.1 top. fault-sample section 8 traces the 2.1
tile's lower estimate. release-2.3 laid out both levels anew in
``build/r23`` with the RAIL_LOST fix, after the trials of its run record;
a clean checkout rebuilt it byte for byte, and the release bars ran on its
tile.
Flat rows give the worst of every mode, the hold of own-checks leaving out
the tiles in shift (run record capture-timing).

DRC gives the markers that the sign-off's drc check judged, and after the
slash the markers of the rule classes that stock ASAP7 blocks break too,
which it does not judge. The figures of signoff-clean and release-1.0 come
from the drc check of their kept reports, in which the deck ran on 36 of the
tile's 60 windows and on 99 of the top's 492. The reports of
tile-route-first, top-route-first, tile-signoff and top-signoff are gone, so
their judged count is taken from their run records, which give no count of
stock markers. Their routed DEFs are byte for byte those of signoff-clean.
