Release 1.3 (release run)
=========================

Run r1.3-b is the release run of 1.3. It started from a fresh clone of
commit 70a7c55 with an empty build folder, as the session's first run, by
one ``make signoff SIGNOFF_THREADS=2 SIGNOFF_ARGS=--record`` with nothing
beside it. The layout stages ran at their pinned four threads. The run
rebuilt both levels of every layout of releases 1.0 to 1.3 from the RTL, ran
the whole sign-off of the twelve release 1.3 configurations, the own checks
of the six release 1.3 revisions and the clock and budget reports of all
twelve revisions. It took 11,849 s (3 h 17 min 29 s) of wall time and ended
with status 0. Every one of the twelve runs gave SIGNOFF PASS.

Commit 70a7c55 changes documents only after commit 38cf65f, so its layout
stages are those of the earlier attempt r1.3-a (see below), and both clones
built the same 22 DEF and GDS files of the spare and fixed layouts, byte for
byte.

The release is complete. In the same clone, the release bars of the three
fixed slices and the release 1.2 slices with the new bench then ran side by
side and passed. The release bars of the three fixed tops and the release 1.2
tops were stopped in the first session for its time; in the next session, in
the same clone and build, they ran again from the start as its first runs,
side by side, and all six gave SIGNOFF PASS (run r1.3-b2). Release 1.3 is therefore commit
70a7c55, whose build the record holds; later commits change documents only.
Times below are of the machine's clock, on one day: the first session's rows
end at 07:53, the second session's start at 08:54.

What ran
--------

============ ======================================================================================
time         step
============ ======================================================================================
02:39:30     ``make signoff`` starts in the fresh clone; it rebuilds every layout from the RTL
02:51        the six slice runs start side by side; they end between 03:31 and 03:32
02:55-02:58  ``make slice-final top-final eco-top grade-top`` merges the release 1.0 and 1.1 GDS
             files in the clone, for the comparison below; ``make signoff`` builds none of them
03:32        the six top runs start side by side; they end between 05:42 and 05:44
05:44-05:57  ``make signoff`` runs the own checks of the six revisions and the reports
05:56:59     ``make signoff`` ends with status 0
05:57        ``make signoff-release SIGNOFF_THREADS=2`` with ``RELEASE_CONFIGS`` set to the three
             fixed slices, and ``make signoff-1.2 SIGNOFF_THREADS=2``, start side by side
05:58-06:06  ``make handoff`` in the clone: all 900 items of its read check passed (511 s)
06:38:52     the release bars end with status 0 (2,503 s); the release 1.2 slices end by 06:39,
             and ``make signoff-1.2`` starts its three tops
06:42-06:44  ``make own-checks-blackhole`` in the clone, the release 1.2 target's own checks:
             passed (106 s)
06:57-07:32  a drc draw with seed 2 on the fixed 870 ps top (``--only drc -j 7``): passed
07:53        the three release 1.2 tops are stopped for the session's time, with 143 to 145 of
             their 375 drc windows drawn; the base top's mutants had passed (4,396 s), the
             others' were still running
08:54        second session, same clone and build: ``make signoff-release SIGNOFF_THREADS=2``
             with ``RELEASE_CONFIGS`` set to the three fixed tops, and ``make signoff-1.2
             SIGNOFF_THREADS=2``, start side by side as its first runs
09:35-09:36  the release 1.2 slices give SIGNOFF PASS again (30 passed each); their tops start
11:06-11:07  the fixed tops' release bars end with status 0: SIGNOFF PASS, 31 passed each
             (drc 7,897 to 7,933 s, mutants 4,339 to 4,616 s)
11:07-12:29  drc draws with seed 2 on the spare base, spare 1.15 GHz and fixed base tops
             (``--only drc -j 3`` each, side by side): passed, 4,855 to 4,900 s each
11:48-11:49  the three release 1.2 tops give SIGNOFF PASS, 31 passed each (drc 7,874 to 7,963 s)
11:50:53     ``make signoff-1.2`` ends with status 0 after its own checks (all 18 chains, reset X,
             SLVT, flat timing, equivalence of both patched slices: passed)
============ ======================================================================================

In the top runs the drc check drew 375 of the die's 1,872 windows, about 1.8
windows a minute for each top while the other checks ran beside it and about
3.7 once drc ran alone (twelve sign-off threads on the machine's 15 cores).
It took 7,800 to 7,894 s in each top, against 3,933 to 4,343 s for mutants.
The slices' drc drew 41 of 204 windows in 2,232 to 2,350 s.

Verdicts
--------

=============================== ====================================================================
run                             verdict
=============================== ====================================================================
merino_slice-spare              SIGNOFF PASS, 29 passed
merino_slice-spare-eco          SIGNOFF PASS, 29 passed
merino_slice-spare-grade        SIGNOFF PASS, 29 passed
merino_slice-reason             SIGNOFF PASS, 29 passed
merino_slice-reason-eco         SIGNOFF PASS, 29 passed
merino_slice-reason-grade       SIGNOFF PASS, 29 passed
merino_top-spare                SIGNOFF PASS, 30 passed
merino_top-spare-eco            SIGNOFF PASS, 30 passed
merino_top-spare-grade          SIGNOFF PASS, 30 passed
merino_top-reason               SIGNOFF PASS, 30 passed
merino_top-reason-eco           SIGNOFF PASS, 30 passed
merino_top-reason-grade         SIGNOFF PASS, 30 passed
scan shift, six revisions       SCAN SHIFT CHECK PASSED (slice chains 0 and 1, all 18 chains of the top)
reset X                         RESET X CHECK PASSED in each of the three runs, on the release 1.3 RTL
SLVT share, six revisions       VT CHECK PASSED at each level (slice 0.08% and 0.19%, top 0% of logic cells)
flat timing, six revisions      met: setup +75.0, +52.4 and +3.0 ps SS, hold +6.0 ps FF, TNS 0
equivalence, both fixed slices  EQUIVALENT (exit 0); the spare netlist NOT-EQUIVALENT, as the fault
                                check expects
mask reports                    only metal and via layers differ, slice and three merged tops; the
                                moved-cell fault fails as it should
clock and budget reports        no FAIL line, for each of the twelve revisions; all 36 files equal
                                those of the r1.3-a clone
``make handoff``                all 900 items passed; the three fixed revisions' folders hold their
                                spare lists
release bars, fixed slices      SIGNOFF PASS, 30 passed each (``--release``; the record check passed)
merino_slice-blackhole (all 3)  SIGNOFF PASS, 30 passed each (``make signoff-1.2``, record check passed)
release 1.2 own checks          passed: all 18 chains, reset X, SLVT, flat timing (+75.0, +52.5 and
                                +3.0 ps, hold +6.0 ps), equivalence of both patched slices
release bars, fixed tops        SIGNOFF PASS, 31 passed each (``--release``, second session; the
                                record check passed; setup +92.8, +69.6 and +2.6 ps, hold +9.0,
                                +9.0 and +9.3 ps, as recorded)
merino_top-blackhole (all 3)    SIGNOFF PASS, 31 passed each (``make signoff-1.2``, second session,
                                record check passed); the first session's tops had been stopped
=============================== ====================================================================

With ``--record`` the record check is not applicable, which accounts for one
check fewer than in runs that go without it. Recording left
``runs/signoff.csv`` unchanged, and every figure that it holds for the twelve
configurations equals the release run's to its recorded precision.

Earlier releases' layouts
-------------------------

``make signoff`` builds the DEF files of releases 1.0 and 1.1 and the DEF and
GDS files of release 1.2; ``make slice-final top-final eco-top grade-top``
merged the release 1.0 and 1.1 GDS files in the clone. Clones at the release
commits 5750b11 (1.0), 4b5fde2 (1.1) and 73b1d08 (1.2), each built from an
empty build folder for run r1.3-a (``make THREADS=4 slice-final top-final
eco-top``, with ``grade-top`` from 1.1 and the three ``blackhole-top-*``
targets at 1.2), were compared again with the r1.3-b clone. Every DEF and GDS
file of an earlier release in the r1.3-b clone has the sha256 of that
release's build:

======================================================== ================= ==============
file under ``build/``                                    sha256, first 16  equal to
======================================================== ================= ==============
``merino_slice/final/merino_slice.def``                  09950016fbde2199  1.0, 1.1, 1.2
``merino_slice/final/merino_slice.gds``                  394a465bece192e0  1.0, 1.1, 1.2
``merino_top/final/merino_top.def``                      16f9d6d889cbbe01  1.0, 1.1, 1.2
``merino_top/final/merino_top.gds``                      83c005f3c6cb8be3  1.0, 1.1, 1.2
``eco/merino_slice/final/merino_slice.def``              09950016fbde2199  1.0, 1.1, 1.2
``eco/merino_slice/final/merino_slice.gds``              394a465bece192e0  1.0, 1.1, 1.2
``eco/merino_top/final/merino_top.def``                  16f9d6d889cbbe01  1.0, 1.1, 1.2
``eco/merino_top/final/merino_top.gds``                  83c005f3c6cb8be3  1.0, 1.1, 1.2
``grade/merino_slice/final/merino_slice.def``            dbbf0ae13bb22d25  1.1, 1.2
``grade/merino_slice/final/merino_slice.gds``            6497dd8d54fd5e75  1.1, 1.2
``grade/merino_top/final/merino_top.def``                afe1f1eff3b0edd7  1.1, 1.2
``grade/merino_top/final/merino_top.gds``                db0fd5784f9d3929  1.1, 1.2
``blackhole/base/merino_slice/final/merino_slice.def``   2866f81fb5274a7b  1.2
``blackhole/base/merino_slice/final/merino_slice.gds``   f69d0542873bc454  1.2
``blackhole/base/merino_top/final/merino_top.def``       16f9d6d889cbbe01  1.2
``blackhole/base/merino_top/final/merino_top.gds``       e265f7e60b9ccb1c  1.2
``blackhole/eco/merino_top/final/merino_top.def``        16f9d6d889cbbe01  1.2
``blackhole/eco/merino_top/final/merino_top.gds``        e265f7e60b9ccb1c  1.2
``blackhole/grade/merino_slice/final/merino_slice.def``  390bca1f39b7d004  1.2
``blackhole/grade/merino_slice/final/merino_slice.gds``  09eb7d3f8fa38f3f  1.2
``blackhole/grade/merino_top/final/merino_top.def``      afe1f1eff3b0edd7  1.2
``blackhole/grade/merino_top/final/merino_top.gds``      2f9e30c1a43a47fb  1.2
======================================================== ================= ==============

The 1.0 GHz revisions keep the base layouts, and the release 1.2 tops keep
the release 1.1 top DEF files, so digests repeat. The whole digests were
compared; the table gives their first 16 digits.


The 22 DEF and GDS files of the spare and fixed layouts (under
``build/spare`` and ``build/reason``) have the same sha256 in the r1.3-b
clone as in the r1.3-a clone of commit 38cf65f, and so in the second clone of
commit 6213ed9 that r1.3-a compared them with. The working build of the
session that ran so-ss1 to so-rgt1 was not kept, so these layouts were not
compared byte for byte with those runs' inputs; the twelve runs' figures
equal theirs.

The README's figures
--------------------

================================== ======================================= ======================================= =========
figure                             README                                  release run r1.3-b                      equal
================================== ======================================= ======================================= =========
setup, spare and fixed slices      +97.7, +68.9 and +10.8 ps               +97.7, +68.9 and +10.8 ps, both kinds   yes
hold, slices at FF                 +9.2 ps                                 +9.2 ps in all six                      yes
setup, spare and fixed tops        +92.8, +69.6 and +2.6 ps                +92.8, +69.6 and +2.6 ps, both kinds    yes
hold, tops at FF                   +9.0 and +9.3 ps                        +9.0, +9.0 and +9.3 ps, both kinds      yes
static IR drop, tops               1.16% to 1.27%                          1.16%, 1.18% and 1.27%, both kinds      yes
power at 870 ps, top               634.6 mW                                634.6 mW, both kinds                    yes
flat timing                        +75.0, +52.4, +3.0 ps; hold +6.0 ps     the same, in all six revisions          yes
spare cells, slice                 253 added (184 gates, 69 ties)          cells_added 253 in each spare slice     yes
spare cells, top                   84 added (64 gates, 20 ties)            cells_added 84 in each spare top        yes
nets rerouted, slice               69 spare, 2 fixed                       69 and 2                                yes
nets rerouted, top                 20                                      20 in each spare top                    yes
static IR drop, slices             0.32% to 0.37%                          0.32%, 0.33% and 0.37%, both kinds      yes
power at 870 ps, slice             79.2 mW                                 79.2 mW, both kinds                     yes
SLVT share                         slice 0.1% and 0.2%, top 0%             slice 0.08% and 0.19%, top 0%           yes
scan shift                         all 18 chains, every revision           all 18 chains, six revisions            yes
================================== ======================================= ======================================= =========

DRC draws with other seeds
--------------------------

Each of the four new slice GDS files was drawn with seeds 2 and 3 in run
drc-13, with no marker outside the stock rules. The four distinct new top
GDS files are the spare and fixed tops at 1,040 ps, which the 1.0 GHz
revisions share, and at 870 ps. In the r1.3-b clone, ``signoff run
signoff/merino_top_reason_grade.toml --only drc --seed 2 -j 7`` drew 375
other windows of the fixed 870 ps top, the revision with the least margin,
and passed in 2,072 s with no marker outside the stock rules (run drc-13t).
In the second session, the same command with ``-j 3`` drew seed 2 on the
other three: the spare base top (``merino_top_spare.toml``, 4,890 s), the spare
870 ps top (``merino_top_spare_grade.toml``, 4,898 s) and the fixed base top
(``merino_top_reason.toml``, 4,853 s), three draws side by side beside the
release 1.2 tops. Each passed with no marker outside the stock rules (run
drc-13u). Each of the four new top GDS files has therefore had two draws, with
the default seed and seed 2. A seed-2 draw on the fixed 870 ps top in r1.3-a had been stopped at 49
of 375 windows.

Slice timing views
------------------

The closing notes of the sign-off tool warn that views written with several
corners loaded give the fast view the slow clock-to-output. The flow writes
each slice view in a session of its own with only that corner's libraries. In
the r1.3-b clone, the base slice's clock-to-output at ``req_ready`` starts at
277.7 ps in the FF view, 358.6 ps in TT and 502.5 ps in SS (first entry of
each table, read from the views), so the fast view holds fast delays.

The earlier attempt, r1.3-a
---------------------------

Run r1.3-a started from a fresh clone of commit 38cf65f by the same ``make
signoff``, with the release 1.2 target and the fixed slices' release bars
started beside it. With six tops routing and three more slices, 45 of the
machine's 47 GB were in use, and the drc windows took about 60 s each. The
release bars were stopped at 15, 17 and 23 of 29 checks, none failed; the
three release 1.2 slices gave SIGNOFF PASS with the new bench, their record
check included, and their tops did not run; the three spare tops were stopped
in mutants and drc with the 26 checks that had ended passed; the six slices
and the three fixed tops gave SIGNOFF PASS. ``make signoff`` took 3 h 35 min
and ended with status 2. ``make own-checks-1.3 reports`` passed in that
clone. Two attempts before it, at commits 2d12e7a and 6213ed9, stopped in
their first half hour on prerequisites that ``make signoff`` did not name,
which commits c8ea422, 6213ed9 and 38cf65f add. Run r1.3-b therefore ran
alone.
