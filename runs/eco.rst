The 1.0 GHz revision
====================

The revision times the routed bases of both levels at ``CLOCK_PERIOD=1000``
with the same constraints, and keeps the setup uncertainty at 31.2 ps, since
the sign-off limits hold it there whatever the period. ``eco/round.tcl`` is the
round. It reads the routed database and the parasitics of the start, repairs
setup by sizing, threshold swaps and buffers, repairs hold where the fast
corner is under 5 ps, legalizes only the new and resized cells, routes the
nets whose pins changed, and stops with an error above 3% of the level's
instances. ``make eco-top`` runs the rounds on the base databases and builds
the revision's routed databases, GDS and slice views.

====== ===== ========= ===== ============================ ===================== ======
level  round WNS (SS)  TNS   worst hold                   changed instances     SLVT
====== ===== ========= ===== ============================ ===================== ======
slice  1     +70.3 ps  0     +9.3 ps FF, +27.2 ps SS      0 of 9,334 (cap 280)  0.1%
top    1     +71.8 ps  0     +8.3 ps FF, +15.7 ps SS      0 of 3,054 (cap 91)   0%
====== ===== ========= ===== ============================ ===================== ======

The figures are the round's own, on the flow's parasitics, and rest on the
typical-only SRAM views, so they are estimates. Both levels meet 1,000 ps on
the base databases, so round 1 changes nothing and no later round runs. The
revision's databases and GDS therefore equal the base's, and its sign-off
gives the figures of record (see the run table). The frozen check of the
revision starts from the base's netlist, since a start equal to the final
layout is refused.

What the rounds exercised
-------------------------

On the real databases a round has read the start, timed both corners, found
nothing to repair and written the revision. No setup or hold repair, no
legalization and no routing of changed nets has run on them.

On scratch copies of the slice and top databases, with a forced setup margin,
the round resized 16 cells and rerouted 43 nets in the slice (WNS +62.6 to
+90.2 ps at that time, no DRC marker) and resized 9 cells at the top. Those
copies were not signed off. Buffers for setup and the hold repair were never
exercised, on either kind of database.
The 1.15 GHz revision's rounds ran them on the real databases (see its
record).
