Release 1.1
===========

Release 1.1 was built from a fresh clone of commit 4b5fde2 with an empty
build folder, by one ``make signoff SIGNOFF_ARGS=--record`` at four threads.
It rebuilt both levels of all three revisions from the RTL to GDS, the ECO
rounds of the 1.0 and 1.15 GHz revisions included, ran the whole sign-off of
the six configurations, the own checks on the layouts of each revision and
the clock and budget reports. The run took 8,078 s (135 min) of wall time and
ended with status 0. For most of that time the machine also ran other
sign-off runs (the release bars and DRC draws of the 1.15 GHz revision in
another checkout, and in its last 20 minutes the release bars of this
clone), so the time is longer than the run alone would take. Recording left
``runs/signoff.csv`` unchanged.

The GDS, DEF and netlists of all three revisions, and the slice views of the
1.15 GHz revision, have the sha256 of those of runs so-s6 to so-gt1, and every
input that the six sign-off runs read has the sha256 of those runs' inputs,
the slice reports that the top runs read aside. The release layouts are
therefore the signed-off ones, byte for byte.

Verdicts
--------

=============================== ====================================================================
run                             verdict
=============================== ====================================================================
merino_slice                    SIGNOFF PASS, 28 passed
merino_top                      SIGNOFF PASS, 29 passed
merino_slice-eco                SIGNOFF PASS, 29 passed
merino_top-eco                  SIGNOFF PASS, 30 passed
merino_slice-grade              SIGNOFF PASS, 29 passed
merino_top-grade                SIGNOFF PASS, 30 passed
scan shift, every revision      SCAN SHIFT CHECK PASSED (slice chains 0 and 1, all 18 chains of the top)
reset X                         RESET X CHECK PASSED in each of the three runs (the RTL serves every revision)
SLVT share, every revision      VT CHECK PASSED at each level (24%, 28% and 28%)
flat timing, every revision     met (no negative slack, TNS 0)
clock and budget reports        no FAIL line, for each of the three revisions
release bars, each config       SIGNOFF PASS in all six (``make signoff-release``, see below)
=============================== ====================================================================

``make signoff-release`` ran in two calls, through ``RELEASE_CONFIGS``: the
five configurations whose whole runs had ended, side by side while ``make
signoff`` finished the 1.15 GHz top (2,225 s), and then ``merino_top_grade``
alone (about 40 minutes). Each gave SIGNOFF PASS, with nothing in ``signoff/pending``.

With ``--record`` the record check is not applicable, which accounts for one
check fewer than in the whole runs of record. The 1.0 GHz configurations
gained their goal on ``period_ns`` after runs so-es4 and so-et4, so this is
their first whole run with it. The goal passed at both levels (1 ns, at most
1), as did the 1.15 GHz goal (0.87 ns, at most 0.87).

Targets and results
-------------------

The three revisions of release 1.1 met their targets as below. The figures of
the base and 1.0 GHz revisions are those of release 1.0. Slack figures are at
SS (0.63 V, 100 C) with 5% OCV and the clock uncertainty, on extracted
parasitics. They rest on the typical-only SRAM views, so they are estimates, as
are the clock, power and IR figures.

================================= ============================= ======================================= ==================
target                            specification                 measured                                run
================================= ============================= ======================================= ==================
clock, base revision              1,040 ps (962 MHz)            slice +97.7 ps, top +92.8 ps            so-s6, so-t8
clock, 1.0 GHz revision           1,000 ps (1.0 GHz)            slice +77.7 ps, top +69.6 ps            so-es4, so-et4
clock, 1.15 GHz revision          870 ps (1.15 GHz)             slice +10.7 ps, top +2.6 ps             so-gs1, so-gt1
ECO changes, 1.0 GHz              3% of instances at most       0 at each level (caps 280 and 91)       so-es4, so-et4
ECO changes, 1.15 GHz             3% of instances at most       slice 81 (0.87%), top 4 (0.13%)         so-gs1, so-gt1
hold at SS and FF                 met                           slice +9.2 ps FF, top +9.0 ps FF        so-s6, so-t8
flat timing, base revision        met                           setup +75.0 ps SS, hold +6.0 ps FF      own-checks
flat timing, 1.0 GHz revision     met                           setup +55.0 ps SS, hold +6.0 ps FF      own-checks-eco
flat timing, 1.15 GHz revision    met                           setup +3.1 ps SS, hold +6.0 ps FF       own-checks-grade
clock insertion, whole block      reported                      mean 456.8 ps SS, 280.6 ps FF           make reports
clock skew, rising-edge flops     reported                      34.8 ps SS, 26.7 ps FF                  make reports
lookup slots                      100% of cycles less bubbles   100.00%                                 bench workload
latency                           24 cycles at most             22 cycles                               bench workload
trie level hop                    2 cycles at most              2 cycles by construction                spec
SLVT share, base and later        24% and 28% at most           slice 0.1%, top 0% of logic cells       check-vt
slice outline                     18,450 to 18,825 um2          18,639.7 um2 (111.348 x 167.4 um)       so-s6
top outline                       184,000 um2 at most           183,773 um2 (514.08 x 357.48 um)        so-t8
slice starting utilization        53%                           53.2% of the rows (55.7% routed)        so-s6
synthesized size                  21,000 and 3,600 cells at     6,811 a slice, 1,107 at the top         so-s6, so-t8
                                  most
channels and spine                12 um at most                 10.04 um channels, 10.26 um spine       so-t8
slice and top layers              M1-M5, M1-M7                  held by the floorplan check             make ci
static IR drop                    3% (1.0% slice, 2.0% top)     slice 0.32%, top 1.16%                  so-s6, so-t8
static IR drop, later revisions   3% (1.0% slice, 2.0% top)     1.0 GHz 0.33%, 1.18%; 1.15 GHz 0.37%,   so-es4 to so-gt1
                                                                1.27%
power at the workload             reported                      slice 79.2 mW, top 634.3 mW at 870 ps   so-gs1, so-gt1
scan shift                        100 MHz                       all 18 chains shift, every revision     own-checks
sign-off                          SIGNOFF PASS at both levels   PASS at both levels, every revision     so-s6 to so-gt1
================================= ============================= ======================================= ==================

The clock figures are the arrival of ``clk`` at the flops from the block's
``clk`` pin, in flat timing on the routed layouts of both levels. The figures
of each level and corner are in the integration notes.

The README's figures
--------------------

The README column holds the figures as the README gave them at the
release, which are those of Targets and results above.

=================================== ======================================= ======================================= =========
figure                              README                                  release run                             equal
=================================== ======================================= ======================================= =========
setup, base revision                slice +97.7 ps, top +92.8 ps            +97.7 ps, +92.8 ps                      yes
setup, 1.0 GHz revision             slice +77.7 ps, top +69.6 ps            +77.7 ps, +69.6 ps                      yes
setup, 1.15 GHz revision            slice +10.7 ps, top +2.6 ps             +10.7 ps, +2.6 ps                       yes
ECO changes, 1.0 GHz                0 (caps 280 and 91)                     0 of 9,334 (cap 280), 0 of 3,054 (91)   yes
ECO changes, 1.15 GHz               slice 81, top 4                         81 of 9,334 (0.87%), 4 of 3,054         yes
                                                                            (0.13%), none moved
hold at FF                          slice +9.2 ps, top +9.0 ps              +9.2 ps, +9.0 ps (1.15 GHz +9.2, +9.3)  yes
flat timing, base revision          setup +75.0 ps SS, hold +6.0 ps FF      +75.0 ps, +6.0 ps                       yes
flat timing, 1.0 GHz revision       setup +55.0 ps SS, hold +6.0 ps FF      +55.0 ps, +6.0 ps                       yes
flat timing, 1.15 GHz revision      setup +3.1 ps SS, hold +6.0 ps FF       +3.1 ps, +6.0 ps                        yes
clock insertion, whole block        mean 456.8 ps SS, 280.6 ps FF           456.8 ps, 280.6 ps                      yes
clock skew, rising-edge flops       34.8 ps SS, 26.7 ps FF                  34.8 ps, 26.7 ps                        yes
lookup slots                        100.00%                                 100                                     yes
latency                             22 cycles                               22                                      yes
SLVT share                          slice 0.1%, top 0%                      8 and 11 of 9,322, 0 of 3,046           yes
slice outline                       18,639.7 um2                            18,640 um2                              yes
top outline                         183,773 um2                             1.8377e+05 um2                          yes
synthesized size                    6,811 and 1,107 cells                   6,811 and 1,107                         yes
static IR drop, base                0.32%, 1.16%                            0.32%, 1.16%                            yes
static IR drop, later revisions     0.33%, 1.18%; 0.37%, 1.27%              0.33%, 1.18%; 0.37%, 1.27%              yes
power at 870 ps                     slice 79.2 mW, top 634.3 mW             79.2 mW, 634.3 mW                       yes
scan shift                          all 18 chains, every revision           all 18 chains, every revision           yes
sign-off                            PASS at both levels, every revision     PASS in all six runs                    yes
=================================== ======================================= ======================================= =========

Three rows of the target table were not measured by this run. The starting
utilization of 53.2% and the layers come from the floorplan check of ``make
ci``, and the channel and spine widths from the floorplan. The release's
databases equal those of runs so-s6 to so-gt1, so these figures stand for it
too.

Hand-off
--------

``make handoff`` in the same clone, after the sign-off, took 51 s and passed
all 300 items of its read check, 100 for each revision, and ``make
handoff-check-fault`` saw each of its 13 faults fail. Each revision's folder
holds 25 files, and the 1.15 GHz folder carries its own GDS, netlists, SPEF
and Liberty views at 870 ps.

Open
----

Nothing is in ``signoff/pending``. The DRC deck checked its sampled windows
only (41 of 204 in the slice and 375 of 1,872 at the top in each run), and
every timing, clock, IR and power figure rests on the typical-only SRAM views
and is an estimate. The 1.15 GHz top meets setup by 2.6 ps at sign-off.
