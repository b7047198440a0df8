The selection rule 2 patch (runs pb-1 and pg-1)
===============================================

Selection rule 2 puts a blackhole record before a static one of the same
length (Merino-RLE interface, Selection). The RTL is frozen, so the change is
patched into the routed slice layouts of release 1.1: the base layout, which
serves the base and 1.0 GHz revisions (run pb-1), and the 1.15 GHz layout
(run pg-1). ``make blackhole-top-base blackhole-top-eco blackhole-top-grade``
runs every stage below, and ``make signoff`` signs the three patched
revisions off. The changed RTL is ``rtl/blackhole/merino_select.v``, which
differs from ``rtl/merino_select.v`` in the compare key alone. The top's
netlist and DEF are the released ones, and each revision merges its own top
GDS from its patched slice GDS.

Since release 1.3 the changed RTL is ``eco/rule2.patch``, which make applies to
a copy under ``build/rtl/1.2``, the release 1.2 revisions are signed off by
``make signoff-1.2``, and the bench names each release by a define of its own
(``MERINO_RELEASE_1_1``, ``_1_2`` or ``_1_3``), which ``make check-rule-miss``
sets rather than deleting every define. The copy equals the file that this
record names, and the release 1.2 synthesis rebuilt byte-identical from it.

Deriving the patch
------------------

The changed RTL is synthesized with the slice's own script
(``build/blackhole/synth``, 6,879 cells against 6,823). Simulated on the same
register states, only 7 of the selection's 161 registers change their next
state: ``winner_drop`` and the six bits of ``winner_attachment``.

Copying the fan-in cones of those registers from the new netlist, and
sweeping what they leave dead, is the usual way to make such a patch
(``eco/derive_patch.py``, which reuses every old net whose simulated values
equal a new one's). It would add 285 cells and remove 264, the whole
seven-way compare, since the new synthesis shares almost no internal net with
the routed one. That patch was not used.

The patch that is used (``eco/selection_patch.py``) keeps every gate of the
routed compare. The compare of each pair of records (i, j), with i the lower
record, is found by its simulated value under the earlier rule, and all 21
exist as nets. Where the blackhole bits of the pair differ, the rank inputs of
that pair's compare are forced, so that the blackhole record takes rank 3
and the other rank 0, which leaves length and the static bit to decide. A
forced input is a majority gate of the two blackhole bits (one inverted) and
the rank signal. Each pair's compare reads four rank signals, so the patch is
84 MAJx2 cells, with one INVx4 and one BUFx4 a record to drive the blackhole
bit in both polarities. No gate is removed, and the ``[frozen]`` tables list
no exception.

Before it is written, the patched netlist is simulated against the
synthesized changed RTL on 32,768 register states, half of them with each
record's length drawn from two values so that equal keys are common, and it
must give the same next state on all 161 registers of the selection. The
equivalence checker then proves each patched final netlist equal to the
changed RTL (below).

Patch stages
------------

``eco/patch.tcl`` reads the routed database, adds the cells, reconnects the
pins, and starts each added cell at the mean of the cells it joins. The
legalizer then places the added cells alone, with every other cell locked.
Only the nets whose pins changed lose their wires (129 nets), and the
incremental global and detailed routes, fill, the router's rule check and
the extraction follow, as in the ECO rounds. The stage writes its changes,
its net list and its paths beside the layout.

The first patch had the registers drive the blackhole bits, 24 loads on one
polarity, and gave a slew of 425 ps and -102 ps at 1,000 ps. With RVT BUFx2
and INVx2 drivers it gave -7.6 ps at 1,000 ps and -135.8 ps at 870 ps, and
with LVT MAJx2 cells and x4 drivers the figures below. Each attempt was a run
of the same stage, on the flow's extraction.

======================= ========= ====================== ====================== ===================
layout                  period    before patch           after patch            changed
======================= ========= ====================== ====================== ===================
base (pb-1)             1,000 ps  +70.3 ps, TNS 0        +52.5 ps, TNS 0        98 added, 136 pins
                                  hold +9.3 ps FF        hold +9.3 ps FF        reconnected
1.15 GHz (pg-1)         870 ps    +0.6 ps, TNS 0         -76.3 ps, TNS -459.4   98 added, 136 pins
                                  hold +9.3 ps FF        hold +9.3 ps FF        reconnected
1.15 GHz, round 3       870 ps    -76.3 ps, TNS -459.4   +3.0 ps, TNS 0         21 resized
                                                         hold +9.3 ps FF
======================= ========= ====================== ====================== ===================

At 870 ps the patch puts a MAJx2 and a driver ahead of each pair's compare,
whose chain of ten gates already met by about 5 ps. The worst path after the
patch runs from ``candidate_blackhole[5]`` through its BUFx4 (80 ps for 20
loads) and a MAJx2 (50 ps) into the compare, where the rank input had come
through one inverter (52 ps). The base layout keeps 52 ps at 1,000 ps, since
its compare was not its worst path.

The 1.15 GHz revision had one round of three left. Round 3 runs
``eco/round.tcl`` on the patched layout with the revision's settings (3 ps
margin, the half-cycle term) and counts the patch's cells neither among the
level's instances nor as changes unless it changes them. It resized 21 cells and
moved none. Of the 18 cells of release 1.0, 14 went from RVT to LVT and 4 to
SLVT, and the patch's three BUFx4 drivers went to SLVT (one of them to
BUFx4f). Since release 1.0, 102 of 9,334 slice
instances are changed (1.09%, cap 280), and the SLVT share is 0.2%. The
base and 1.0 GHz revisions needed no round.

Nets rerouted
-------------

Sign-off's ``frozen`` check counts the nets whose wiring differs from the
release 1.1 layout. ``eco/rerouted_nets.py`` lists them by comparing the two
DEF files, against the nets that the stages rerouted on purpose.

=================== ==================== ================== ===========================
layout              nets of the stages   sign-off's count   nets with new wiring, own
=================== ==================== ================== ===========================
base                129                  144                146, 17 of them unlisted
1.15 GHz            195 (patch, round 3) 196                198, 11 of them unlisted
=================== ==================== ================== ===========================

The own count takes in the patch's new nets, which the check may not, so it
reads two more than sign-off's. The unlisted nets are neighbours that the
detailed router moved, most of them in the selection and three in the result
stage. In the 1.15 GHz layout, 8 of the listed nets came out with the wiring
they had. Sign-off times the final
layout with them, so they are in the slack below.

Timing before and after
-----------------------

Sign-off figures at SS (setup) and FF (hold), each level alone, and the own
flat timing of both levels. TNS is 0 wherever WNS is positive. All rest on
the typical-only SRAM views and are estimates.

========== ========= ================= ===================== =====================
layout     period    view              release 1.1           patched
========== ========= ================= ===================== =====================
base       1,040 ps  slice             +97.7 / +9.2 so-s6    +97.7 / +9.2 so-bs1
base       1,040 ps  top               +92.8 / +9.0 so-t8    +92.8 / +9.0 so-bt1
base       1,040 ps  flat              +75.0 / +6.0          +75.0 / +6.0
base       1,000 ps  slice             +77.7 / +9.2 so-es4   +68.9 / +9.2 so-bes1
base       1,000 ps  top               +69.6 / +9.0 so-et4   +69.6 / +9.0 so-bet1
base       1,000 ps  flat              +55.0 / +6.0          +52.5 / +6.0
1.15 GHz   870 ps    slice             +10.7 / +9.2 so-gs1   +10.8 / +9.2 so-bgs1
1.15 GHz   870 ps    top               +2.6 / +9.3 so-gt1    +2.6 / +9.3 so-bgt1
1.15 GHz   870 ps    flat              +3.1 / +6.0           +3.0 / +6.0
========== ========= ================= ===================== =====================

The top alone reads the slice through its views, whose arcs from the ports
the patch does not touch, so its figures equal release 1.1's. Flat, the worst
path at 1,000 ps is now the patched compare (``candidate_blackhole[5]`` to
``winner_attachment[2]``, +52.5 ps, the same as the patch stage's). At 870 ps
it is again the selection's first cycle (``fetch_bank[3]`` to
``candidate_eligible[3]``), and the compare lies behind it. Hold is unchanged
everywhere. Power at the workload rose by 0.2 mW at the top (580.0, 591.2 and
634.6 mW), and static IR drop stays at 0.32 to 0.37% in the slice and 1.16
to 1.27% at the top.

Equivalence
-----------

``make blackhole-equivalence-base`` and ``blackhole-equivalence-grade`` prove
the final netlist of each patched layout equal to the changed RTL: all 1,110
compare points, with no point left open, in 5 and 7 s. ``make
blackhole-equivalence-fault`` runs the same job on the release 1.1 netlist,
which the checker finds different (exit 1), with 538 differing points in its
diagnosis, the first at ``rsp_data[3]``. Sign-off's ``equiv`` check, against
the synthesized changed RTL, and its ``rtl`` check passed in every patched
slice run. The ``rtl`` check left to random cycles the same five points as in
release 1.1, ``u_level7.node_result_offset[0]`` to ``[4]``, and no register of
the selection (``rtl/points.txt`` of runs so-bs1, so-bes1 and so-bgs1,
against so-s6 and so-gs1).

Testbench (run tb-r11)
----------------------

The model differs from release 1.1 in rule 2 alone. The design files of the
release 1.1 revisions define ``MERINO_BLACKHOLE_EQUALS_STATIC`` for the
bench, which picks the earlier rule, and those of the patched revisions
define nothing. The new cases joined ``+test=select`` (each under both origin
orders and both propagation words) and the random runs, which now give a
static and a blackhole record of the winning length in 15% (seed 2) and 20%
(seed 7) of their responses, against 4 to 8% before. Every test of release
1.1 stays.

``make check-rule-miss`` (run tb-r11) runs the bench with the new rule on the
release 1.1 RTL, and must fail in exactly the ten select cases where the two
rules differ, with no wrong response outside a named case or a tie:

::

    CASE FAIL select 3: 48 of 147 responses wrong
    CASE FAIL select 4: 112 of 167 responses wrong
    CASE FAIL select 15: 160 of 160 responses wrong
    CASE FAIL static then blackhole: 161 of 161 responses wrong
    CASE FAIL static in record 0, blackhole in record 6: 151 of 151 responses wrong
    CASE FAIL static then blackhole beside an eligible propagated: 152 of 152 responses wrong
    CASE FAIL kind 3 beside static and blackhole: 146 of 146 responses wrong
    CASE FAIL ranks favour static, static first: 146 of 146 responses wrong
    CASE FAIL ranks favour static, blackhole first: 166 of 166 responses wrong
    CASE FAIL two statics and two blackholes: 155 of 155 responses wrong

The cases where the rules agree (blackhole then static, blackhole in record 0
and static in record 6, invalid blackholes beside static, kind 3 beside
static, either record shorter, ranks favouring the blackhole) passed with no
wrong response. Nine of the twelve runs failed in all, because the other
tests hold static and blackhole ties too, and in each the wrong responses
equal those that the two rules answer differently. With the changed RTL the
same bench passes, and coverage (lines 166 of 166 and branches 33 of 33 in the
slice) and mutants (30 of 30 and 20 of 20) pass at both levels.

A drop response carries no attachment, so the ports cannot show which of
several blackholes won. The case with a kind 3 record beside a static and a
blackhole record therefore cannot catch a design that takes kind 3 for a
blackhole, and the case with kind 3 beside a static record alone is the one
that does.

Not done
--------

No spare cells were placed, since the layouts of release 1.1 had none, and
the patch takes free sites of removed fill. The 17 neighbour nets that the
router moved in the base layout were not held.
