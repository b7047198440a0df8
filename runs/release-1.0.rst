Release 1.0
===========

Release 1.0 was built from a fresh clone of commit 5750b11 with an empty
build folder, by one ``make signoff SIGNOFF_ARGS=--record`` at four threads.
It rebuilt both levels of both revisions from the RTL to GDS, ran the whole
sign-off of the four configurations, the own checks on the layouts of each
revision and the clock and budget reports. The run took 4,866 s (81 min) of
wall time and ended with status 0. Recording left ``runs/signoff.csv``
unchanged.

Every input that the four sign-off runs read has the sha256 of the inputs of
runs so-s6 to so-et4, the slice reports that the top runs read aside. The
release layouts are therefore the signed-off ones, byte for byte.

Verdicts
--------

=============================== ====================================================================
run                             verdict
=============================== ====================================================================
merino_slice                    SIGNOFF PASS, 28 passed
merino_top                      SIGNOFF PASS, 29 passed
merino_slice-eco                SIGNOFF PASS, 29 passed
merino_top-eco                  SIGNOFF PASS, 30 passed
scan shift, both revisions      SCAN SHIFT CHECK PASSED (slice chains 0 and 1, all 18 chains of the top)
reset X                         RESET X CHECK PASSED in each of the three runs (the RTL serves both revisions)
SLVT share, both revisions      VT CHECK PASSED at each level
flat timing, both revisions     met (no negative slack, TNS 0)
clock and budget reports        no FAIL line
release bars, each config       SIGNOFF PASS in all four (``make signoff-release``, 1,845 s)
=============================== ====================================================================

With ``--record`` the record check is not applicable, which accounts for one
check fewer than in runs so-s6 to so-et4.

The README's figures
--------------------

=================================== ======================================= ======================================= =========
figure                              README                                  release run                             equal
=================================== ======================================= ======================================= =========
setup, base revision                slice +97.7 ps, top +92.8 ps            +97.7 ps, +92.8 ps                      yes
setup, ECO revision                 slice +77.7 ps, top +69.6 ps            +77.7 ps, +69.6 ps                      yes
ECO changes                         0 (caps 280 and 91)                     0 of 9,334 (cap 280), 0 of 3,054 (91)   yes
hold at FF                          slice +9.2 ps, top +9.0 ps              +9.2 ps, +9.0 ps                        yes
flat timing, base revision          setup +75.0 ps SS, hold +6.0 ps FF      +75.0 ps, +6.0 ps                       yes
flat timing, ECO revision           setup +55.0 ps SS, hold +6.0 ps FF      +55.0 ps, +6.0 ps                       yes
clock insertion, whole block        mean 456.8 ps SS, 280.6 ps FF           456.8 ps, 280.6 ps                      yes
clock skew, rising-edge flops       34.8 ps SS, 26.7 ps FF                  34.8 ps, 26.7 ps                        yes
lookup slots                        100.00%                                 100                                     yes
latency                             22 cycles                               22                                      yes
SLVT share                          slice 0.1%, top 0%                      8 of 9,322 (0.09%), 0 of 3,046          yes
slice outline                       18,639.7 um2                            18,640 um2 (111.348 x 167.4 um)         yes
top outline                         183,773 um2                             1.8377e+05 um2 (514.08 x 357.48 um)     yes
synthesized size                    6,811 and 1,107 cells                   6,811 and 1,107                         yes
static IR drop                      0.32%, 1.16% (ECO 0.33%, 1.18%)         0.32%, 1.16%, 0.33%, 1.18%              yes
scan shift                          all 18 chains, both revisions           all 18 chains, both revisions           yes
sign-off                            PASS at both levels, both revisions     PASS in all four runs                   yes
=================================== ======================================= ======================================= =========

Three rows of the README were not measured by this run. The starting
utilization of 53.2% and the layers come from the floorplan check of ``make
ci``, and the channel and spine widths from the floorplan. The release's
databases equal those of runs so-s6 and so-t8, so these figures stand for it
too.

Hand-off
--------

``make handoff`` in the same clone, after the sign-off, took 48 s and passed
all 200 items of its read check, and ``make handoff-check-fault`` saw each of
its 13 faults fail. Each revision's folder holds 25 files.

Open
----

Nothing is in ``signoff/pending``. The DRC deck checked its sampled windows
only (41 of 204 in the slice and 375 of 1,872 at the top in each run), and
every timing, clock, IR and power figure rests on the typical-only SRAM views
and is an estimate.
