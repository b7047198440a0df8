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

The README's figures
--------------------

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

Three rows of the README were not measured by this run. The starting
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
