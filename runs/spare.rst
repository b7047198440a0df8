Spare cells and the drop reason fix
===================================

Release 1.3 adds spare cells to the four routed layouts of release 1.2 (run
sp-1) and then fixes the drop reason on them with metal and via layers only
(run mf-1). Both stages ran at commit f396470 with four threads and rebuilt
byte-identical DEF files at commit 455800a. The flow's own figures below come
from the stages' timing sessions on the flow's extraction, and the sign-off
figures from the whole runs so-ss1 to so-rgt1 (see Sign-off). All of them rest
on the typical-only SRAM views and are estimates.

Spare stage (sp-1)
------------------

``eco/spare.tcl`` reads each routed database, chooses for each grid point the
nearest chain of abutting fill and decap cells that is long enough for its
cluster (3.56 um for a full cluster, 1.46 um for a port cluster), removes the
spacers under it, places the cluster with its tie cells and connects their
inputs. ``filler_placement`` then fills the gaps left at the ends of each
window, and the stage fails if new fill stands anywhere else.
``eco/route_held.tcl`` reads the DEF in a scratch session, makes every other
net special with its shapes as special wiring, and routes the tie nets alone.
``eco/splice_nets.py`` copies their wiring into the stage's DEF, and
``eco/wiring_diff.py`` compares every net's wiring with the release 1.2 DEF.

=============================== ================= ================= ================= =================
figure                          slice, base       slice, 1.15 GHz   top, base         top, 1.15 GHz
=============================== ================= ================= ================= =================
clusters                        23 full           23 full           4 full, 8 port    4 full, 8 port
spare gates                     184               184               64                64
tie cells (TIELOx1)             69                69                20                20
spacers removed                 90                90                32                32
spacers placed in the gaps      66                66                43                43
tie nets routed                 69 (62 um, M2-M3) 69 (62 um, M2-M3) 20 (19 um, M2-M3) 20 (19 um, M2-M3)
nets whose wiring changed       69, the tie nets  69, the tie nets  20, the tie nets  20, the tie nets
farthest logic cell             25.1 um           25.1 um           57.9 um           57.9 um
=============================== ================= ================= ================= =================

The spares by type are the same in both layouts of a level:

========= ======== ======== ======== ======== ======== ======== ======== ======== ========
level     INVx2    BUFx4    NAND2x1  NOR2x1   AOI21x1  OAI21x1  XOR2xp5  MAJx2    TIELOx1
========= ======== ======== ======== ======== ======== ======== ======== ======== ========
slice     23       23       23       23       23       23       23       23       69
top       12       12       12       12       4        4        4        4        20
========= ======== ======== ======== ======== ======== ======== ======== ======== ========

The slice's spacers removed were 85 DECAPx10, one DECAPx6, two DECAPx4, one
DECAPx2 and one FILLERxp5, and the gaps took 66 smaller decaps and fillers.
The top lost 32 DECAPx10 and took 43 smaller spacers. The distance is
Manhattan, from each logic cell to the middle of its nearest cluster. In the
top it counts the 2,103 logic cells of the west and port strips. The other 943
stand in the spine and the channels, where no spare stands by design, and a
fix there takes a spare from the west strip.

The flow's timing of each layout before and after the stage, at the period
that the stage times (1,000 ps for the base layouts, 870 ps for the 1.15 GHz
ones, with the half-cycle uncertainty of the 1.15 GHz rounds in the slice):

=================== =========== =========== =========== ===========
layout              WNS before  WNS after   hold before hold after
=================== =========== =========== =========== ===========
slice, base         +52.5 ps    +52.4 ps    +9.3 ps     +9.3 ps
slice, 1.15 GHz     +3.0 ps     +3.0 ps     +9.3 ps     +9.3 ps
top, base           +71.8 ps    +71.8 ps    +8.3 ps     +8.3 ps
top, 1.15 GHz       +5.2 ps     +5.2 ps     +8.3 ps     +8.3 ps
=================== =========== =========== =========== ===========

TNS is 0 before and after in every case. The 0.1 ps at 1,000 ps comes from the
tie nets' coupling to their neighbours. Flat timing of both levels
(``make spare-flat-timing-base`` and the others) gave, against release 1.2:

============ ============ ============ ============ ============
revision     setup, 1.2   setup, 1.3   hold, 1.2    hold, 1.3
============ ============ ============ ============ ============
base         +75.0 ps     +75.0 ps     +6.0 ps      +6.0 ps
1.0 GHz      +52.5 ps     +52.4 ps     +6.0 ps      +6.0 ps
1.15 GHz     +3.0 ps      +3.0 ps      +6.0 ps      +6.0 ps
============ ============ ============ ============ ============

The fixed revisions give the same flat figures as the spare ones.

Cells added since release 1.0
-----------------------------

The ECO's cap of 3% of the instances (280 in a slice, 91 in the top) and its
three rounds govern timing rounds. The spare stage changes no cell on a path
and holds every other net, so it is not one. Every cell added or changed at
each level since release 1.0 is:

=================== ============= ============= ============= ============
level, revision     timing rounds selection     spares        cap of the
                    (changed)     patch (added) (added)       rounds
=================== ============= ============= ============= ============
slice, base, 1.0    0             98            253           280
slice, 1.15 GHz     102           98            253           280
top, base, 1.0      0             0             84            91
top, 1.15 GHz       4             0             84            91
=================== ============= ============= ============= ============

Drop reason fix (mf-1)
----------------------

The change lies between the winner and response registers. Each response bit
5:0 is driven by a NOR2 of the inverted attachment bit and a shared OR2 of the
inverted ``winner_drop`` and the inverted ``winner_found``. ``eco/reconnect.tcl``
finds the six NORs from the response registers, checks the OR and the inverter
behind it, and ties the OR's drop input low through the nearest spare tie cell
whose fanout is under six. The OR then passes the inverted ``winner_found``
alone, so each bit is the attachment bit whenever a winner is found. The
inverter on ``winner_drop`` is left with no load.

The first attempt (run mf-0) moved the six NORs' second pins to the inverted output of
``winner_found`` itself, with no spare. It was correct, but it added six pins
and a 94 um route to that register's output, and the 1.15 GHz slice went from
+3.0 to -2.2 ps in the flow's timing. The fix with the tie cell changes no
timed net.

=============================== ======================== ========================
figure                          slice, base              slice, 1.15 GHz
=============================== ======================== ========================
pins reconnected                1 (``_1833_/A``)         1 (``_1833_/A``)
spares used                     ``spare_r0c4_tie2``      ``spare_r0c4_tie2``
                                (TIELOx1, 11.3 um away)  (TIELOx1, 11.3 um away)
spare gates used                none                     none
cells added, removed, moved     none                     none
nets rerouted                   2 (``_1575_``, its       2
                                tie net), 11 um on M2-M3
masks changed                   M1, V1, M2, V2, M3       M1, V1, M2, V2, M3
WNS before and after            +52.4, +52.4 ps          +3.0, +3.0 ps
hold before and after           +9.3, +9.3 ps            +9.3, +9.3 ps
=============================== ======================== ========================

The tie net is the stage's own net and is routed again in full. M1 and V1
change because the via stacks at the OR's pin and the tie's new branch carry
M1 landing pads. The mask report (``make mask-reports``) compares the spare
and the fixed GDS of each slice layout and of each of the three merged tops,
and all five read "only metal and via layers differ", with the same five
layers. ``make check-masks-fault`` moves one INVx2 of the fixed slice by one
site, and the report then fails on the base layers of that cell.

The equivalence checker proves both fixed netlists equal to the release 1.3 RTL
at every point (``make reason-equivalence-base`` and
``reason-equivalence-grade``: EQUIVALENT, exit 0), and finds the spare slice,
with release 1.2's logic, different from it (``reason-equivalence-fault``:
NOT-EQUIVALENT, exit 1).

Testbench (tb-r12)
------------------

The model gives each release its own define, and each design file names
exactly one. Fourteen cases joined ``+test=select`` and the random runs now
place two or three blackholes at the winning length in a quarter of their
routes, with fields weighted towards 0 and 63. The workload run's stimulus is
unchanged (the same hash of ``req_valid``, ``req_data`` and ``rst_n`` over its
6,646 edges). ``make check-reason-miss`` runs the release 1.3 model on the
release 1.2 RTL. It fails in exactly 30 select cases: 12 of the 14 new ones
(the other two give the same response in both releases) and 18 earlier cases
whose winning blackhole has a non-zero field. Every other mismatch is a drop
reason, and each run's count of wrong responses equals its count of responses
that the releases answer differently. ``make check-rule-miss`` still fails in
exactly the ten select cases where rule 2 differs. On the release 1.3 RTL,
coverage is 166 of 166 lines and 33 of 33 branches in the slice and 223 and 63
in the top, and every mutant was caught (slice 30 and 20, top 30 and 20).
