Sign-off of release 1.3 (runs so-ss1 to so-rgt1)
=================================================

The twelve configurations of release 1.3 ran whole, by ``make signoff-1.3
SIGNOFF_THREADS=2 SIGNOFF_ARGS=--record`` at commit 455800a: the six slices
side by side, then the six tops. The run names are so-ss1, so-ses1 and so-sgs1
for the spare slices at 1,040, 1,000 and 870 ps, so-st1, so-set1 and so-sgt1
for the spare tops, and so-rs1 to so-rgt1 in the same order for the fixed
revisions. Every figure rests on the typical-only SRAM views and is an estimate.

======== ============================== ========= ========= ======== ========= ============ ========= =======
run      configuration                  setup     hold      IR drop  power     cells added  nets      verdict
                                                                               (frozen)     rerouted
======== ============================== ========= ========= ======== ========= ============ ========= =======
so-ss1   ``merino_slice-spare``         +97.7 ps  +9.2 ps   0.32%    72.4 mW   253          69        PASS
so-ses1  ``merino_slice-spare-eco``     +68.9 ps  +9.2 ps   0.33%    73.8 mW   253          69        PASS
so-sgs1  ``merino_slice-spare-grade``   +10.8 ps  +9.2 ps   0.37%    79.2 mW   253          69        PASS
so-rs1   ``merino_slice-reason``        +97.7 ps  +9.2 ps   0.32%    72.4 mW   0            2         PASS
so-res1  ``merino_slice-reason-eco``    +68.9 ps  +9.2 ps   0.33%    73.8 mW   0            2         PASS
so-rgs1  ``merino_slice-reason-grade``  +10.8 ps  +9.2 ps   0.37%    79.2 mW   0            2         PASS
so-st1   ``merino_top-spare``           +92.8 ps  +9.0 ps   1.16%    580.0 mW  84           20        PASS
so-set1  ``merino_top-spare-eco``       +69.6 ps  +9.0 ps   1.18%    591.2 mW  84           20        PASS
so-sgt1  ``merino_top-spare-grade``     +2.6 ps   +9.3 ps   1.27%    634.6 mW  84           20        PASS
so-rt1   ``merino_top-reason``          +92.8 ps  +9.0 ps   1.16%    580.0 mW  0            n/a       PASS
so-ret1  ``merino_top-reason-eco``      +69.6 ps  +9.0 ps   1.18%    591.2 mW  0            n/a       PASS
so-rgt1  ``merino_top-reason-grade``    +2.6 ps   +9.3 ps   1.27%    634.6 mW  0            n/a       PASS
======== ============================== ========= ========= ======== ========= ============ ========= =======

The slices' setup and hold equal those of release 1.2 (so-bs1, so-bes1 and
so-bgs1) to 0.01 ps, and so does their IR drop. Sign-off's ``nets_rerouted``
equals each stage's own list: 69 tie nets in the spare slices against the
release 1.2 layout, and the two nets of the fix against the spare layout. No
cell moved, was removed or resized in any of them. The fixed slices' frozen
check held their base layers and layers V3, M4, V4 and M5 to the spare
layout's, and their ``rtl`` check leaves only the five points that release 1.2
left (``u_level7.node_result_offset[0]`` to ``[4]``), and no response register.
``equiv`` proved every point of every fixed slice against the synthesized
release 1.3 RTL.

The tops' setup and hold equal release 1.2's (so-bt1, so-bet1 and so-bgt1):
the 1.15 GHz top keeps its +2.6 ps on the ``cfg_*`` bus, with no spare in the
spine or the channels. Its IR drop and power moved by 0.0 to 0.1% with the
spares' leakage. The spare tops' frozen check counted 84 cells added and 20
nets rerouted, the stage's own tie nets, and no start cell moved or removed.
The fixed tops start from the spare top's netlist, whose check keeps ports,
netlist, logic and the clock tree and counts no rerouted nets. Their GDS is
merged from the fixed slice GDS, and the mask report of each merged top found
only M1, V1, M2, V2 and M3 changed, inside the slices (``make mask-reports``).
Every top passed drc and lvs on its merged GDS. The own checks of all six
revisions passed (``make own-checks-1.3``): all 18 chains shift in every
revision, reset X on the release 1.3 RTL, SLVT at 0.08% of the slice's logic
cells and none of the top's, flat timing as in the record of the stages, the
equivalence checks and the mask reports. ``make reports`` gave the clock and
budget reports of the six revisions, and ``make handoff`` built and read back
nine hand-off folders (900 items passed), the three fixed ones with
``spares.txt``.

The whole run took 113 minutes: 27 for the six slices side by side, then
86 for the six tops, at two threads each.

DRC draws with other seeds (``signoff run ... --only drc --seed N``, each with
its own ``--out``):

============================== ========= =================================================
GDS                            seeds     result
============================== ========= =================================================
spare slice, base              2, 3      PASS, 41 of 204 windows a draw, no marker outside
                                         the stock rules
spare slice, 1.15 GHz          2, 3      PASS, as above
fixed slice, base              2, 3      PASS, as above
fixed slice, 1.15 GHz          2, 3      PASS, as above
tops (four new GDS files)      none      not drawn: a top draw takes over half an hour
                                         at two threads, and this session had no room
============================== ========= =================================================

With the default seed of the whole runs, each slice GDS has had three draws
and each top GDS one. The 1.0 GHz GDS files equal the base ones, byte for
byte.

Selected lines of so-rgs1 and so-rgt1, as the sign-off command printed them:

::

  PASS  frozen       9 of 9 items passed, 42 s
  PASS  lvs          7 of 7 items passed, 74 s
  PASS  equiv        6 of 6 items passed, 437 s
  PASS  rtl          7 of 7 items passed, 845 s
  PASS  slack        36 of 36 items passed, 899 s
  PASS  drc          3 of 3 items passed, 1578 s
  SIGNOFF PASS merino_slice-reason-grade: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       4 of 4 items passed, 29 s
  PASS  equiv        6 of 6 items passed, 76 s
  PASS  lvs          7 of 7 items passed, 372 s
  PASS  slack        36 of 36 items passed, 619 s
  PASS  rtl          6 of 6 items passed, 802 s
  PASS  drc          3 of 3 items passed, 5124 s
  SIGNOFF PASS merino_top-reason-grade: 30 passed; not applicable: antenna, rebuilt, faults, record
