First whole sign-off of the top
===============================

Run so-t1 was ``signoff run signoff/merino_top.toml -j 4`` on the top of run
top-5, with the slice of run so-s2 as its hardened block. Twenty-three checks
passed, among them slack, clocks, electrical, routing, grid, macros, power,
ir, equiv, rtl, gatesim, bench, coverage and mutants (30 of 30, 20 of 20).

============================= ======================================================
figure                        run so-t1 (and the subsets of run top-5)
============================= ======================================================
setup slack, func             SS +84.1 ps, TT +229.0 ps, FF +314.1 ps
hold slack, func              SS +14.5 ps, TT +9.0 ps, FF +6.3 ps
static IR drop, top           1.12% VDD, 1.09% VSS, limit 2.0% (estimate)
power, workload               579.5 mW with the eight slices (estimate)
router violations             0
============================= ======================================================

Two classes failed:

* lvs: 73,472 cells not at their places in the GDS. The top's merge read only
  the technology LEF, as the slice's first merge had, so every flipped cell
  was drawn a row low. The merge now reads every cell LEF and the slice LEF.
* crossings: the entry for ``rst_n`` in mode shift matched nothing. With the
  chains shifting, the scan multiplexer holds ``rst_n`` off the synchronizer,
  so shift has no crossing from it, and the entry was removed. The
  synchronizer entry of mode func passed.

The DRC deck was still running when this record was written, on the GDS with
the misplaced cells, so its result does not judge the layout. The whole run
is to be repeated on the rebuilt GDS.
