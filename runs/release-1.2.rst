Release 1.2
===========

Release 1.2 was built from a fresh clone of commit 73b1d08 with an empty
build folder, by one ``make signoff SIGNOFF_ARGS=--record`` at four threads.
It rebuilt both levels of the release 1.1 revisions from the RTL to their
routed databases, the ECO rounds included, synthesized the changed RTL,
patched the base and 1.15 GHz slice layouts, ran the 1.15 GHz slice's third
round, wrote the views and top GDS of the three patched revisions, ran the
whole sign-off of the six patched configurations (slices side by side, then
tops), the own checks of each patched revision and the clock and budget
reports of all six revisions. The run took 3,071 s (51 min) of wall time and
ended with status 0. Recording left ``runs/signoff.csv`` unchanged.

The DEF, GDS, LEF and Liberty files of the three patched revisions have the
sha256 of those of runs so-bs1 to so-bgt1, and the DEF files of the release
1.1 revisions have the sha256 of release 1.1's. The release layouts are
therefore the signed-off ones, byte for byte.

Verdicts
--------

=============================== ====================================================================
run                             verdict
=============================== ====================================================================
merino_slice-blackhole          SIGNOFF PASS, 29 passed
merino_top-blackhole            SIGNOFF PASS, 30 passed
merino_slice-blackhole-eco      SIGNOFF PASS, 29 passed
merino_top-blackhole-eco        SIGNOFF PASS, 30 passed
merino_slice-blackhole-grade    SIGNOFF PASS, 29 passed
merino_top-blackhole-grade      SIGNOFF PASS, 30 passed
scan shift, every revision      SCAN SHIFT CHECK PASSED (slice chains 0 and 1, all 18 chains of the top)
reset X                         RESET X CHECK PASSED in each of the three runs, on the changed RTL
SLVT share, every revision      VT CHECK PASSED at each level (24%, 28% and 28%)
flat timing, every revision     met (no negative slack, TNS 0)
equivalence, both layouts       EQUIVALENT (exit 0), every compare point proved
clock and budget reports        no FAIL line, for each of the six revisions
=============================== ====================================================================

In the same clone, ``make signoff-release THREADS=2`` (the release bars of
the six patched configurations) and ``make signoff-1.1`` (the whole runs of
the six release 1.1 configurations with the bench's earlier rule, then their
own checks) ran side by side on the layouts that the release run built.
Each of the twelve sign-off runs gave SIGNOFF PASS. The release bars took
4,271 s and the release 1.1 target 3,366 s of wall time, each slowed by the
other. The release 1.1 own checks passed (18 chains shift in every revision,
reset X in all three runs, SLVT, flat timing). ``make signoff-1.1`` built the
release 1.1 GDS files, and all six (release 1.0's base layouts among them)
have the sha256 of release 1.1's. The record check of the release 1.1 runs
passed, so their figures did not move with the new bench.

``make handoff`` then ran in the clone and passed all 600 items of its read
check, for the six hand-off folders, each with a DEF of both levels.

Targets and results
-------------------

The three patched revisions of release 1.2 met their targets as below.
Slack figures are at SS (0.63 V, 100 C) with 5% OCV and the clock
uncertainty, on extracted parasitics. They rest on the typical-only SRAM
views, so they are estimates, as are the power and IR figures.

================================= ============================= ======================================= ==================
target                            specification                 measured                                run
================================= ============================= ======================================= ==================
clock, patched base               1,040 ps (962 MHz)            slice +97.7 ps, top +92.8 ps            so-bs1, so-bt1
clock, patched 1.0 GHz            1,000 ps (1.0 GHz)            slice +68.9 ps, top +69.6 ps            so-bes1, so-bet1
clock, patched 1.15 GHz           870 ps (1.15 GHz)             slice +10.8 ps, top +2.6 ps             so-bgs1, so-bgt1
hold at SS and FF                 met                           slice +9.2 ps FF, top +9.0 and +9.3 ps  so-bs1 to so-bgt1
flat timing, patched revisions    met                           setup +75.0, +52.5 and +3.0 ps SS,      own-checks-blackhole
                                                                hold +6.0 ps FF
selection patch                   as small as the change allows 98 cells added, none removed, 136 pins  pb-1, pg-1
                                                                reconnected in each slice layout
equivalence with the changed RTL  every point proved            1,110 of 1,110 points in each layout    own-checks-blackhole
timing changes, patched 1.15 GHz  3% of instances at most       slice 102 (1.09%), top 4 (0.13%)        pg-1, so-bgs1
SLVT share                        24% and 28% at most           slice 0.1% and 0.2%, top 0%             check-vt
static IR drop                    3% (1.0% slice, 2.0% top)     slice 0.32% to 0.37%, top 1.16% to      so-bs1 to so-bgt1
                                                                1.27%
power at the workload             reported                      slice 79.2 mW, top 634.6 mW at 870 ps   so-bgs1, so-bgt1
new cases on the release 1.1 RTL  fail                          the ten select cases where the rules    tb-r11
                                                                differ fail, and only they
sign-off                          SIGNOFF PASS at both levels   PASS at both levels, every revision     so-bs1 to so-bgt1
================================= ============================= ======================================= ==================

The README's figures
--------------------

The README column holds the figures as the README gave them at the
release, most of them in Targets and results above.

=================================== ======================================= ======================================= =========
figure                              README                                  release run                             equal
=================================== ======================================= ======================================= =========
setup, patched base                 slice +97.7 ps, top +92.8 ps            +97.7 ps, +92.8 ps                      yes
setup, patched 1.0 GHz              slice +68.9 ps, top +69.6 ps            +68.9 ps, +69.6 ps                      yes
setup, patched 1.15 GHz             slice +10.8 ps, top +2.6 ps             +10.8 ps, +2.6 ps                       yes
hold at FF                          slice +9.2 ps, top +9.0 and +9.3 ps     +9.2 ps, +9.0 and +9.3 ps               yes
flat timing                         +75.0, +52.5, +3.0 ps; hold +6.0 ps     +75.0, +52.5, +3.0 ps; +6.0 ps          yes
selection patch                     98 added, none removed, 136 pins        98, 0, 136 in each layout               yes
timing changes, patched 1.15 GHz    slice 102 (1.09%)                       102 of 9,334 (cap 280)                  yes
nets rerouted                       144 and 196                             144 and 196                             yes
static IR drop                      0.32% to 0.37%, 1.16% to 1.27%          the same                                yes
power at 870 ps                     slice 79.2 mW, top 634.6 mW             79.2 mW, 634.6 mW                       yes
synthesized size, changed RTL       6,879 cells                             6,879                                   yes
lookup slots, latency               100.00%, 22 cycles                      100, 22                                 yes
clock and budget reports            no FAIL line                            identical to the working build's        yes
=================================== ======================================= ======================================= =========
