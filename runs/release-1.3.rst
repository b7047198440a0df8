Release 1.3 (release run, not complete)
=======================================

The release run of 1.3 started from a fresh clone of commit 38cf65f with an
empty build folder, by one ``make signoff SIGNOFF_THREADS=2
SIGNOFF_ARGS=--record`` at 22:16, the layout stages at their pinned four
threads. It did not end as a release: the three spare tops were stopped in
their drc check so that the three fixed tops could end within the session, and
the release bars and the release 1.2 tops did not run to the end. Release 1.3
therefore has no release commit. Times are of the machine's clock, on the
night of the run.

Two earlier attempts from fresh clones stopped within their first half hour,
and each led to a fix of the Makefile before the clone was made again:

* at commit 2d12e7a, make read the release 1.2 slice views into the stamp of
  the base spare top before any rule had built them (fixed in c8ea422), and
  then found no rule for the 1.15 GHz top's database, which the rule of its
  DEF writes (fixed in 6213ed9);
* at commit 6213ed9, the fixed slices' sign-off runs found neither the release
  1.3 synthesis nor the patched RTL, and the spare tops' frozen start (the
  release 1.2 top DEF) had not been built, since no prerequisite of ``make
  signoff`` named them. That run was stopped in its first sign-off minutes.
  Commit 38cf65f makes ``signoff-1.3`` build all three, and the own checks
  of releases 1.2 and 1.3 build the patched RTL first.

``make ci`` passed on a clean clone of 38cf65f.

What ran
--------

============ ======================================================================================
time         step
============ ======================================================================================
22:16        ``make signoff`` starts; it rebuilds both levels of every layout from the RTL
22:27        the six slice runs start side by side; all six end by 23:16
22:32        ``make signoff-1.2 SIGNOFF_THREADS=2`` starts beside it
23:16        the six top runs start side by side
23:19        with six tops routing and three release 1.2 slices, 45 of the machine's 47 GB are in
             use, so the release 1.2 slices are stopped
23:30        ``make signoff-1.2`` starts again, once the tops are past routing
23:42        ``make signoff-release`` with ``RELEASE_CONFIGS`` set to the three fixed slices starts
00:23        the tops have drawn 69 of their 375 drc windows, each taking about 60 s; the release
             bars are stopped at 15, 17 and 23 of 29 checks, none failed
00:32        the three release 1.2 slices give SIGNOFF PASS; ``make signoff-1.2`` is stopped at
             00:37, before its tops
00:46        the three spare tops are stopped in mutants and drc (113, 116 and 116 windows
             drawn), so that the fixed tops can end in the session
00:46-00:59  ``make own-checks-1.3 reports`` in the clone: passed
00:47-00:58  a drc draw with seed 2 on the fixed 1.15 GHz top (``--only drc``), stopped at 49
             of 375 windows to leave the machine to the fixed tops
by 01:55     the three fixed tops give SIGNOFF PASS (their drc took 9,190 to 9,317 s); ``make
             signoff`` ends after 3:35:11 (12,911 s) with status 2 from the stopped spare tops,
             so it runs no own checks of its own
============ ======================================================================================

The drc windows of a top took about 60 s each with twelve or more sign-off
threads on the machine's 15 cores, and about 25 s once only the three fixed
tops ran. In runs so-st1 to so-rgt1 a top's 375 windows took 85 minutes.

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
merino_top-spare                stopped in mutants and drc; the 26 checks that had ended passed
merino_top-spare-eco            stopped in mutants and drc; the 26 checks that had ended passed
merino_top-spare-grade          stopped in mutants and drc; the 26 checks that had ended passed
merino_top-reason               SIGNOFF PASS, 30 passed
merino_top-reason-eco           SIGNOFF PASS, 30 passed
merino_top-reason-grade         SIGNOFF PASS, 30 passed
merino_slice-blackhole          SIGNOFF PASS, 30 passed (``make signoff-1.2``, bench 15 of 15, record 18 of 18)
merino_slice-blackhole-eco      SIGNOFF PASS, 30 passed (as above)
merino_slice-blackhole-grade    SIGNOFF PASS, 30 passed (as above)
merino_top-blackhole (all 3)    not run
release bars, fixed slices      stopped at 15, 17 and 23 of 29 checks, none failed
release bars, fixed tops        not run
scan shift, six revisions       SCAN SHIFT CHECK PASSED (slice chains 0 and 1, all 18 chains of the top)
reset X                         RESET X CHECK PASSED in each of the three runs, on the release 1.3 RTL
SLVT share, six revisions       VT CHECK PASSED at each level (slice 0.08% and 0.19%, top 0% of logic cells)
flat timing, six revisions      met: setup +75.0, +52.4 and +3.0 ps SS, hold +6.0 ps FF, TNS 0
equivalence, both fixed slices  EQUIVALENT (exit 0); the spare netlist NOT-EQUIVALENT, as the fault
                                check expects
mask reports                    only metal and via layers differ, slice and three merged tops; the
                                moved-cell fault fails as it should
clock and budget reports        no FAIL line, for each of the twelve revisions
``make handoff``                not run in the clone
=============================== ====================================================================

With ``--record`` the record check is not applicable, which accounts for one
check fewer than in the release 1.2 slices, which ran without it. Recording
left ``runs/signoff.csv`` unchanged, and every figure that it holds for the
six slices and the three fixed tops equals the release run's to its recorded precision.
The release 1.2 slices' figures equal release 1.2's as well (their record
check passed), so the new bench moved none of them.

Earlier releases' layouts
-------------------------

After the sign-off runs had started, ``make slice-final top-final eco-top
grade-top`` merged the release 1.0 and 1.1 GDS files in the clone; ``make
signoff`` builds their DEF files and the release 1.2 GDS files itself. Three
more clones, at the release commits 5750b11 (1.0), 4b5fde2 (1.1) and 73b1d08
(1.2), each with an empty build folder, built the layouts of their release
(``make THREADS=4 slice-final top-final eco-top``, with ``grade-top`` from 1.1
and the three ``blackhole-top-*`` targets at 1.2). Every DEF and GDS file of
an earlier release in the release clone has the sha256 of that release's
build:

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

The working build of the session that ran so-ss1 to so-rgt1 was not kept, so
the release 1.3 layouts were not compared byte for byte with those runs'
inputs. A second clone, of commit 6213ed9, whose layout stages are those of
38cf65f, built all 22 DEF and GDS files of the spare and fixed layouts (under
``build/spare`` and ``build/reason``) with the same sha256 as the release
clone.

The README's figures
--------------------

================================== ======================================= ======================================= =========
figure                             README                                  release run                             equal
================================== ======================================= ======================================= =========
setup, spare and fixed slices      +97.7, +68.9 and +10.8 ps               +97.7, +68.9 and +10.8 ps               yes
hold, slices at FF                 +9.2 ps                                 +9.2 ps (9.152 and 9.159)               yes
setup, fixed tops                  +92.8, +69.6 and +2.6 ps                +92.8, +69.6 and +2.6 ps                yes
hold, fixed tops at FF             +9.0 and +9.3 ps                        +9.0, +9.0 and +9.3 ps                  yes
static IR drop, fixed tops         1.16% to 1.27%                          1.16%, 1.18% and 1.27%                  yes
power at 870 ps, fixed top         634.6 mW                                634.6 mW                                yes
flat timing                        +75.0, +52.4, +3.0 ps; hold +6.0 ps     the same, in all six revisions          yes
spare cells, slice                 253 added (184 gates, 69 ties)          cells_added 253                         yes
nets rerouted, slice               69 spare, 2 fixed                       69 and 2                                yes
static IR drop, slices             0.32% to 0.37%                          0.32%, 0.33% and 0.37%                  yes
power at 870 ps, slice             79.2 mW                                 79.2 mW                                 yes
SLVT share                         slice 0.1% and 0.2%, top 0%             slice 0.08% and 0.19%, top 0%           yes
scan shift                         all 18 chains, every revision           all 18 chains, six revisions            yes
================================== ======================================= ======================================= =========
