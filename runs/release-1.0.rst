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

Targets and results
-------------------

Release 1.0 met its targets as below, in the base revision at 1,040 ps and
the ECO revision at 1,000 ps. Slack figures are at SS (0.63 V, 100 C) with 5%
OCV and the clock uncertainty, on extracted parasitics. They rest on the
typical-only SRAM views, so they are estimates, as are the clock, power and IR
figures.

================================= ============================= ======================================= ==================
target                            specification                 measured                                run
================================= ============================= ======================================= ==================
clock, base revision              1,040 ps (962 MHz)            slice +97.7 ps, top +92.8 ps            so-s6, so-t8
clock, ECO revision               1,000 ps (1.0 GHz)            slice +77.7 ps, top +69.6 ps            so-es4, so-et4
ECO changes                       3% of instances at most       0 at each level (caps 280 and 91)       so-es4, so-et4
hold at SS and FF                 met                           slice +9.2 ps FF, top +9.0 ps FF        so-s6, so-t8
flat timing, base revision        met                           setup +75.0 ps SS, hold +6.0 ps FF      own-checks
flat timing, ECO revision         met                           setup +55.0 ps SS, hold +6.0 ps FF      own-checks-eco
clock insertion, whole block      reported                      mean 456.8 ps SS, 280.6 ps FF           make reports
clock skew, rising-edge flops     reported                      34.8 ps SS, 26.7 ps FF                  make reports
lookup slots                      100% of cycles less bubbles   100.00%                                 bench workload
latency                           24 cycles at most             22 cycles                               bench workload
trie level hop                    2 cycles at most              2 cycles by construction                spec
SLVT share, base and ECO          24% and 28% at most           slice 0.1%, top 0% of logic cells       check-vt
slice outline                     18,450 to 18,825 um2          18,639.7 um2 (111.348 x 167.4 um)       so-s6
top outline                       184,000 um2 at most           183,773 um2 (514.08 x 357.48 um)        so-t8
slice starting utilization        53%                           53.2% of the rows (55.7% routed)        so-s6
synthesized size                  21,000 and 3,600 cells at     6,811 a slice, 1,107 at the top         so-s6, so-t8
                                  most
channels and spine                12 um at most                 10.04 um channels, 10.26 um spine       so-t8
slice and top layers              M1-M5, M1-M7                  held by the floorplan check             make ci
static IR drop                    3% (1.0% slice, 2.0% top)     slice 0.32%, top 1.16% (ECO 0.33, 1.18) so-s6 to so-et4
scan shift                        100 MHz                       all 18 chains shift, both revisions     own-checks
sign-off                          SIGNOFF PASS at both levels   PASS at both levels, both revisions     so-s6 to so-et4
================================= ============================= ======================================= ==================

The clock figures are the arrival of ``clk`` at the flops from the block's
``clk`` pin, in flat timing on the routed layouts of both levels. The figures
of each level and corner are in the integration notes. Release 1.1 kept these
figures with the same runs, named the ECO revision the 1.0 GHz revision and
added the 1.15 GHz revision (Release 1.1, Targets and results).

The README's figures
--------------------

The README column holds the figures as the README gave them at the
release, which are those of Targets and results above.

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

Three rows of the target table were not measured by this run. The starting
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
