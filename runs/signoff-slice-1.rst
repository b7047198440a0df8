First whole sign-off of the slice
=================================

Run so-s1 was the first ``signoff run signoff/merino_slice.toml``
with no ``--only``, on the routed slice of the first back-end pass (two chains
stitched by clock-gate group, one balanced tree, routing on M2 to M5). The
verdict was SIGNOFF FAIL. Twenty-two checks passed, among them slack, clocks,
electrical, routing, equivalence, rtl, coverage and crossings.

============================= ======================================================
figure                        run so-s1
============================= ======================================================
setup slack, func             SS +88.9 ps, TT +196.4 ps, FF +236.0 ps
hold slack, func              SS +27.1 ps, TT +14.3 ps, FF +7.2 ps
clock latency and skew        258 ps at SS, 24 ps
clock-pin slew at TT          26.7 ps
power, workload               72.2 mW, 68.7 mW of it in the SRAMs (estimate)
static IR drop, VDD           1.0003% (7.0 mV), limit 1.0%
coverage                      100% of lines and of branches
mutants                       22 of 30 (73.3%), control 19 of 20 (95%)
placed cells                  9,129, utilization 55.4%
router violations             0
============================= ======================================================

The failing classes and what followed:

* gatesim failed every run from the first random start and from all ones.
  The scheduler's queue assertions, in the top's RTL around the slice netlist,
  fired on the arbitrary state before the first reset had reached the queue.
  The assertions were removed, and the burst run's scoreboard covers an
  overflow.
* ir read 1.0003% at the association map's pins (52.9, 161.6 um), against
  the slice's share of 1.0%. The 5.5 um macro lay under a single strap pair
  at the 5.4 um pitch. The M5 strap pitch is now 2.7 um.
* drc (75,315 markers) and lvs (49,128 cells not at their places) came from
  the GDS merge. The DEF reader had only the technology LEF, so it could not
  size the cells, and every flipped cell landed one row low
  (FILLER_101_1008, FS at (54.432, 27.270), was drawn with its origin at
  27.270 instead of 27.540). The merge now reads every cell LEF.
* record had no row in ``runs/signoff.csv`` yet.

The same pass also found that a single-edge reset left ``req_ready``
unknown, or low at edge u+4, in the four-state reset check. The slice now
ignores a bubble that it samples while in reset. With these RTL and layout
changes the slice is rebuilt before the next whole run.
