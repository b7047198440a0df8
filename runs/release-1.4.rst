Release 1.4 (release run)
=========================

Run r1.4 is the release run of 1.4, the compact derivative. It started at
02:00:08 from a fresh clone of commit 7cbd3dc with an empty build folder, as
the session's first run, by one ``make signoff SIGNOFF_THREADS=5
SIGNOFF_ARGS=--release``. The layout stages ran at their pinned four threads.
The run rebuilt both levels of every layout of releases 1.0 to 1.4 from the
RTL, ran the four compact configurations under the release bars (``--release``
makes each run the whole run and the release bars at once, and its record
check compares the figures with ``runs/signoff.csv``), then the own checks of
both compact revisions and the clock and budget reports. It took 5,027 s
(1 h 23 min 47 s) of wall time and ended with status 0. All four runs gave
SIGNOFF PASS, each with its record check passed.

Release 1.4 is therefore commit 7cbd3dc. The commits after it change documents
and records only. Commit 100bc6d corrects the documents where they said that
the falling-edge registers head the slice chains and that every chain shifts
one flop a cycle (chain 2p+1 shifts its 1,051 flops in 1,050 cycles, as the
chain table and the shift check already gave), and states when
``req_ready[0]`` is low while an item waits, that a reset keeps the staging
word, what a root epoch swap makes atomic, and the ports before the first
reset. The run's layouts and checks read none of these documents.

What ran
--------

============ ======================================================================================
time         step
============ ======================================================================================
02:00:08     ``make signoff`` starts in the fresh clone; it rebuilds every layout from the RTL
02:00:22     a clone of the release 1.3 commit 70a7c55, with an empty build folder of its own,
             starts ``make slice-final top-final eco-top grade-top blackhole-top-base
             blackhole-top-eco blackhole-top-grade spare-tops reason-tops`` beside it, for the
             comparison below (937 s, status 0)
02:19:36     the last compact GDS is written; every layout of releases 1.0 to 1.4 is built
02:19:38     the two compact slice runs start side by side (``-j 5`` each); they end at 02:36:53
02:36:55     the two compact top runs start side by side; they end at 03:21:24 and 03:21:42
02:40:00     a drc draw with seed 3 on the compact top (``--only drc -j 3``) starts beside them
03:21-03:24  ``make signoff`` runs the own checks of both compact revisions and the reports
03:23:55     ``make signoff`` ends with status 0
03:40-03:42  ``make handoff-compact`` in the clone: all 206 items of its read check passed (78 s)
03:43:37     the seed-3 drc draw ends: passed (3,815 s)
============ ======================================================================================

The slices' drc drew 38 of 187 windows and ended 963 and 985 s into their
runs; the tops' drew 339 of 1,692 and ended 2,685 and 2,666 s into theirs.

Verdicts
--------

=============================== ====================================================================
run                             verdict
=============================== ====================================================================
merino_slice_compact            SIGNOFF PASS, 29 passed; record check 18 of 18
merino_slice_compact_eco        SIGNOFF PASS, 30 passed; record check 18 of 18
merino_top_compact              SIGNOFF PASS, 30 passed; record check 19 of 19
merino_top_compact_eco          SIGNOFF PASS, 31 passed; record check 19 of 19
scan shift, both revisions      SCAN SHIFT CHECK PASSED (slice chains 0 and 1, all 18 chains of the top)
reset X                         RESET X CHECK PASSED in each of the three runs
SLVT share, both revisions      VT CHECK PASSED at each level (slice 0.07%, top 0% of logic cells)
flat timing, both revisions     met: setup +101.1 and +81.1 ps SS, hold +9.7 ps FF, TNS 0
floorplan check, compact rules  FLOORPLAN CHECK PASSED on both placed levels; its three broken copies
                                fail as they should
clock and budget reports        written for both revisions, no FAIL line in them
``make handoff-compact``        all 206 items passed
drc, compact top, seed 3        passed, 339 windows, no marker outside the stock rules (run drc-14t3)
=============================== ====================================================================

The checks not applicable are antenna (the kit has no antenna rules),
rebuilt and faults, at the base also frozen, and at the slices levels. The
whole runs so-cs2 to so-cet2 were written with ``--record``, under which the
record check does not apply, so each release run has one check more than its
whole run. Some lines of the reports::

  r1.4  merino_slice_compact      figures: ... power_mw=72.326 period_ns=1.04 setup_slack_ns=0.11561 hold_slack_ns=0.009096
  r1.4  merino_slice_compact_eco  figures: ... power_mw=73.717 period_ns=1 setup_slack_ns=0.095606 hold_slack_ns=0.009096
  r1.4  merino_top_compact        figures: ... power_mw=579.48 period_ns=1.04 setup_slack_ns=0.13854 hold_slack_ns=0.010013
  r1.4  merino_top_compact_eco    figures: ... power_mw=590.64 period_ns=1 setup_slack_ns=0.11534 hold_slack_ns=0.010013
  r1.4  merino_top_compact        ir  1.2856 % (at most 2), 9 mV at u_slice1 (194.239, 210.93)
  r1.4  merino_top_compact_eco    ir  1.3103 % (at most 2), 9.17 mV at u_slice1 (194.239, 210.93)

Every layout's digest
---------------------

Every DEF and GDS file that ``make signoff`` builds has, in the r1.4 clone,
the sha256 below (``sha256sum`` of each file; the whole digests were
compared):

* The 22 files of releases 1.0 to 1.2 begin with the digits that the release
  1.3 record gives for them (Release 1.3, Earlier releases' layouts), which
  that record compared in full with the builds of each release commit.
* The 44 files of releases 1.0 to 1.3 equal, byte for byte, those built in
  the clone of the release 1.3 commit 70a7c55 beside the run.
* The 8 files of the compact have no earlier build to compare with here,
  since the build folder of runs so-cs2 to so-cet2 was not kept. The release
  bars' record check found each of their recorded figures again. In the
  earlier session a fresh clone of commit 2d93145 had rebuilt them byte for
  byte equal to those runs' inputs.

The 1.0 GHz revisions keep their base layouts, and the release 1.2 tops keep
the release 1.1 top DEF files, so digests repeat.

=========================================================== ================================================================
file under ``build/``                                       sha256
=========================================================== ================================================================
``merino_slice/final/merino_slice.def``                     09950016fbde2199edde1a2380c415b19dd42ac90c6a5cf48e213402ce7b43ff
``merino_slice/final/merino_slice.gds``                     394a465bece192e0e8ed96741f7759f2264298dcba951d8e55cbd415f4609b63
``merino_top/final/merino_top.def``                         16f9d6d889cbbe01d8ad18fb90f2688a612275190180b5dd1f19d5e2914c65ce
``merino_top/final/merino_top.gds``                         83c005f3c6cb8be3aef9406079815b0ec09ff19c5a2509f9bf8996659bebe7f2
``eco/merino_slice/final/merino_slice.def``                 09950016fbde2199edde1a2380c415b19dd42ac90c6a5cf48e213402ce7b43ff
``eco/merino_slice/final/merino_slice.gds``                 394a465bece192e0e8ed96741f7759f2264298dcba951d8e55cbd415f4609b63
``eco/merino_top/final/merino_top.def``                     16f9d6d889cbbe01d8ad18fb90f2688a612275190180b5dd1f19d5e2914c65ce
``eco/merino_top/final/merino_top.gds``                     83c005f3c6cb8be3aef9406079815b0ec09ff19c5a2509f9bf8996659bebe7f2
``grade/merino_slice/final/merino_slice.def``               dbbf0ae13bb22d2508419782ed0812f1802d90c0648e64241edaa29b022eca69
``grade/merino_slice/final/merino_slice.gds``               6497dd8d54fd5e759342387b3a6e38938e64af8c34bbe71f066f0d55843134f0
``grade/merino_top/final/merino_top.def``                   afe1f1eff3b0edd70e5f7fc2c84c0825d71513e319b8fb0c7385f6d1580f240a
``grade/merino_top/final/merino_top.gds``                   db0fd5784f9d3929e526c7e070d154184c8bb4341f37f279fe3f889290b7c3bd
``blackhole/base/merino_slice/final/merino_slice.def``      2866f81fb5274a7b19af3f88630736f274c4079118afc7a0a966cc91764dc3db
``blackhole/base/merino_slice/final/merino_slice.gds``      f69d0542873bc4547cc360b10dab7cc5b752f9e105b183fbcf3fb4fe1eae201b
``blackhole/base/merino_top/final/merino_top.def``          16f9d6d889cbbe01d8ad18fb90f2688a612275190180b5dd1f19d5e2914c65ce
``blackhole/base/merino_top/final/merino_top.gds``          e265f7e60b9ccb1cb0ecb3b5acd7770e7d14d3d79a396915e0b87c3e94325b06
``blackhole/eco/merino_top/final/merino_top.def``           16f9d6d889cbbe01d8ad18fb90f2688a612275190180b5dd1f19d5e2914c65ce
``blackhole/eco/merino_top/final/merino_top.gds``           e265f7e60b9ccb1cb0ecb3b5acd7770e7d14d3d79a396915e0b87c3e94325b06
``blackhole/grade/merino_slice/final/merino_slice.def``     390bca1f39b7d00438abe0042d4f9e9908f6eecf2f199d18e57345d0ead44632
``blackhole/grade/merino_slice/final/merino_slice.gds``     09eb7d3f8fa38f3f87a828658b5bd0512b364c00418b22e503502b6f84436435
``blackhole/grade/merino_top/final/merino_top.def``         afe1f1eff3b0edd70e5f7fc2c84c0825d71513e319b8fb0c7385f6d1580f240a
``blackhole/grade/merino_top/final/merino_top.gds``         2f9e30c1a43a47fbeaaa936be396b83b8308d44243778502a30e00c407b93a30
``spare/base/merino_top/final/merino_top.def``              d78fdbf372d70781603fc5d3e6c75bdf270bce2410a00c33327f28ce28c529c5
``spare/base/merino_top/final/merino_top.gds``              955fddd1826ef14765873452924469a86c7f643b68981c336b4204fe8cded7e8
``spare/eco/merino_top/final/merino_top.def``               d78fdbf372d70781603fc5d3e6c75bdf270bce2410a00c33327f28ce28c529c5
``spare/eco/merino_top/final/merino_top.gds``               955fddd1826ef14765873452924469a86c7f643b68981c336b4204fe8cded7e8
``spare/grade/merino_top/final/merino_top.def``             0c2140f21f27e46bfeefd5c51b7ea4ca094722b4f2f9696fb254ec7783cda7f8
``spare/grade/merino_top/final/merino_top.gds``             74334f4737f41ad3411b38184990d2a3e4b33440a348c80dc3d4cfdf91018e1b
``spare/layout-base/merino_slice/final/merino_slice.def``   5e33f82597a588b941ef929d5a806fdc28f614619d18089b9ffea44c54bbaed4
``spare/layout-base/merino_slice/final/merino_slice.gds``   02b02c91f1559477c08a5a056be75d984ea0a4d1d501bc74da2ba875e8746e28
``spare/layout-base/merino_top/final/merino_top.def``       d78fdbf372d70781603fc5d3e6c75bdf270bce2410a00c33327f28ce28c529c5
``spare/layout-grade/merino_slice/final/merino_slice.def``  0cdb09793837526bddbc7e42284653be797459590b5523a647ff74a03f6ade21
``spare/layout-grade/merino_slice/final/merino_slice.gds``  f58c39fedb87f5e162fdb0e53b58839c266b7d028e88f9a4e278712e1280c6f2
``spare/layout-grade/merino_top/final/merino_top.def``      0c2140f21f27e46bfeefd5c51b7ea4ca094722b4f2f9696fb254ec7783cda7f8
``reason/base/merino_top/final/merino_top.def``             d78fdbf372d70781603fc5d3e6c75bdf270bce2410a00c33327f28ce28c529c5
``reason/base/merino_top/final/merino_top.gds``             220c71a0fd19d06c18a6ad7d83d473e12cf28b62f78e1f43f81e1062c06a148d
``reason/eco/merino_top/final/merino_top.def``              d78fdbf372d70781603fc5d3e6c75bdf270bce2410a00c33327f28ce28c529c5
``reason/eco/merino_top/final/merino_top.gds``              220c71a0fd19d06c18a6ad7d83d473e12cf28b62f78e1f43f81e1062c06a148d
``reason/grade/merino_top/final/merino_top.def``            0c2140f21f27e46bfeefd5c51b7ea4ca094722b4f2f9696fb254ec7783cda7f8
``reason/grade/merino_top/final/merino_top.gds``            5e157cf0434bcc94fe8c7b9373cdc277fb8c29f0a54c8e132e8539ff1ae8e5c7
``reason/layout-base/merino_slice/final/merino_slice.def``  e03b59ea6261f3188c0b20f1575de98a16bf2143ea539eebdd794308a140cead
``reason/layout-base/merino_slice/final/merino_slice.gds``  a41f9cdb79251b8cb9ac6eaeeb2f1e9a24d9f482fb4434babc93389185d90b5f
``reason/layout-grade/merino_slice/final/merino_slice.def`` 27f5d6ed6e96ed14fc35c7a38fa124099547b9a1a1fc47fc22e559c7e9eea86d
``reason/layout-grade/merino_slice/final/merino_slice.gds`` 4b85a63329a967ba5cb6b53b7234155dbdbf8de6e259975299e07607b698e06d
``compact/eco/merino_slice/final/merino_slice.def``         62f62cec6937b0e329451c1b2e35315bbc1556e31fbf4517f9cd40241b940612
``compact/eco/merino_slice/final/merino_slice.gds``         2f3cdccb71dba47a9e49b4783eb1f3c53a5669e76454ff97cd342bc204ec9f3c
``compact/eco/merino_top/final/merino_top.def``             3ab1e81e2dd8f12d977a9f4d75a38020dd623dd6bdce93a90c9aa72d9aacef3d
``compact/eco/merino_top/final/merino_top.gds``             9cbc4c5f28802c2683d43e57b767c7fdaa29dc3db838c08d690c7b951724871f
``compact/merino_slice/final/merino_slice.def``             62f62cec6937b0e329451c1b2e35315bbc1556e31fbf4517f9cd40241b940612
``compact/merino_slice/final/merino_slice.gds``             2f3cdccb71dba47a9e49b4783eb1f3c53a5669e76454ff97cd342bc204ec9f3c
``compact/merino_top/final/merino_top.def``                 3ab1e81e2dd8f12d977a9f4d75a38020dd623dd6bdce93a90c9aa72d9aacef3d
``compact/merino_top/final/merino_top.gds``                 9cbc4c5f28802c2683d43e57b767c7fdaa29dc3db838c08d690c7b951724871f
=========================================================== ================================================================

The README's figures
--------------------

================================== ======================================= ======================================= =========
figure                             README                                  release run r1.4                        equal
================================== ======================================= ======================================= =========
setup, compact slices              +115.6 and +95.6 ps                     +115.6 and +95.6 ps                     yes
setup, compact tops                +138.5 and +115.3 ps                    +138.5 and +115.3 ps                    yes
hold at FF                         slice +9.1 ps, top +10.0 ps             +9.1 ps and +10.0 ps in both revisions  yes
flat timing                        +101.1 and +81.1 ps; hold +9.7 ps       the same                                yes
slice outline                      16,741.3 um2                            16,741 um2 (sign-off), 16,741.3 um2     yes
                                                                           (floorplan check)
top outline                        167,558 um2                             167,560 um2 to sign-off's five digits   yes
static IR drop                     slice 0.35%, top 1.29% and 1.31%        0.35% and 0.35%, 1.29% and 1.31%        yes
power at the workload              slice 72.3 mW, top 579.5 mW at 1,040 ps 72.3 mW and 579.5 mW                    yes
clock insertion, whole block       mean 443.2 ps SS, 263.7 ps FF           443.2 and 263.7 ps (rising-edge flops)  yes
clock skew, rising-edge flops      28.5 ps SS, 28.3 ps FF                  28.5 and 28.3 ps                        yes
SLVT share                         slice 0.07%, top 0%                     0.07% and 0.00%                         yes
channels                           17.4 and 15.728 um                      17.400 and 15.728 um (floorplan check)  yes
lookup slots and latency           100.00%, 22 cycles                      100%, 22 cycles (bench figures)         yes
scan shift                         all 18 chains, both revisions           all 18 chains, both revisions           yes
sign-off                           PASS at both levels, both revisions     PASS at both levels, both revisions     yes
================================== ======================================= ======================================= =========

DRC draws
---------

The compact top GDS, which both compact top revisions share, has now been
drawn with the default seed (in every top run), seed 2 (run drc-14t) and
seed 3 (run drc-14t3, ``signoff run signoff/merino_top_compact.toml --only
drc --seed 3 -j 3`` in the r1.4 clone, beside the top runs), 339 of 1,692
windows each, with no marker outside the stock rules. The slice GDS has had
the default seed and seeds 2 and 3 (run drc-14s2). The reports give the
number of windows of a draw but not their places, so the share of the die
that the draws covered together is not known. It is at most three fifths of
the top, less the windows that the draws share. No run has checked every
window.

What was not run
----------------

The release 1.3 configurations were not signed off again in this run: ``make
signoff`` builds their layouts, which equal release 1.3's byte for byte, and
``make signoff-1.3`` signs them off. Every timing, power, IR and clock figure
rests on the typical-only SRAM views and is an estimate.
