Sign-off of the compact derivative (runs so-cs1 to so-cet2)
============================================================

The four compact configurations were signed off in whole runs with
``--record``, slices side by side ahead of the tops, each at ``-j 5``.
Figures are at SS with 5% OCV, 31.2 ps of setup and 8 ps of hold
uncertainty, on the typical-only SRAM views, so every timing, power and IR
figure is an estimate.

First runs, floorplan attempt 3
-------------------------------

The slices of attempt 3 gave SIGNOFF PASS at 1,040 and 1,000 ps (runs so-cs1
and so-ces1, +113.2 and +93.2 ps of setup, +9.4 ps of hold). Both tops of
attempt 3 failed (runs so-ct1 and so-cet1), with every check but drc passed.
Their drc draws of 339 of the top's 1,692 windows found 62 markers of M4's
40 nm spacing, a rule that stock blocks do not break, all of them in the
slice GDS at x = 33.31 to 33.34 um from a slice's west edge, every 2.3 um
down column B's pin edge, in seven of the eight slices::

  rule/M4.S.2  fail  62 of 'Min. horizontal spacing between M4 : 40nm' at (397.95, 303.78) in merino_top ...

The slice's own draws of 38 of its 187 windows, and two more with seeds 2 and
3 (run drc-14s), had not fallen on that edge. The cause and the fix are in the
floorplan record (runs fa-3 to fa-5): a strap pair of the slice's grid over
column B's pin edge. The compact was laid out again from attempt 5, and the
floorplan check now holds every strap 0.15 um from every SRAM pin edge.

Runs of attempt 5
-----------------

=================================== ============ ============ ============ ============
figure                              so-cs2       so-ces2      so-ct2       so-cet2
=================================== ============ ============ ============ ============
verdict                             PASS, 28     PASS, 29     PASS, 29     PASS, 30
period                              1,040 ps     1,000 ps     1,040 ps     1,000 ps
setup, SS                           +115.6 ps    +95.6 ps     +138.5 ps    +115.3 ps
hold, FF                            +9.1 ps      +9.1 ps      +10.0 ps     +10.0 ps
die area (limit)                    16,741 um2   16,741 um2   167,558 um2  167,558 um2
                                    (16,750)     (16,750)     (168,000)    (168,000)
static IR drop (limit)              0.35% (1%)   0.35% (1%)   1.29% (2%)   1.31% (2%)
power at the workload, TT           72.3 mW      73.7 mW      579.5 mW     590.6 mW
drc windows drawn                   38 of 187    38 of 187    339 of 1,692 339 of 1,692
=================================== ============ ============ ============ ============

The verdict counts the checks passed. The checks not applicable are antenna
(the kit has no antenna rules), rebuilt, faults and record (figures written
with ``--record``), at the base also frozen, and at the slices levels. The
1.0 GHz configurations freeze ports, netlist, logic and the clock tree against
the base's netlist, and their rounds changed nothing (runs ce-s2 and ce-t2).
Some lines of the reports::

  so-cs2   slack  0.11561 ns (at least 0), u_channel1.out_data[8]$_DFF_N_/QN to u_root.u_association.u_macro/wd_in[8]
  so-cs2   goals  16741 (at most 16750)
  so-cs2   ir     0.34514 % (at most 1), 2.42 mV at u_root.u_association.u_macro (48.085, 161.616)
  so-ct2   slack  0.13854 ns (at least 0), req_data[51] to u_parser.item_valid$_SDFF_PP0_/D
  so-ct2   ir     1.2856 % (at most 2), 9 mV at u_slice1 (194.239, 210.93)
  so-cet2  goals  1 (at most 1)

The bench, its coverage and mutants, gate-level simulation, equivalence and
the rtl check passed in every run with the release 1.3 bench, unchanged. As
in release 1.3, the rtl check leaves 5 of 7,319 compare points of the slice
(``u_level7.node_result_offset``) to 20,000 random cycles, and equivalence is
compared with ``scan_en`` at 0. The figures were written to
``runs/signoff.csv``, which replaced the rows of runs so-cs1 to so-cet1.

Own checks
----------

``make own-checks-compact`` passed on the layouts of attempt 5: all 18 chains
shift in both revisions, reset leaves no unknown control output, SLVT is 7 of
9,573 logic cells of the slice (0.07%) and none of the top's 3,428, and the
floorplan check with the compact rules passed on both placed levels and
failed on its three broken copies. Flat timing of the whole block gave:

============================== ================ ================
figure                         1,040 ps         1,000 ps
============================== ================ ================
setup at SS                    +101.1 ps        +81.1 ps
hold at FF                     +9.7 ps          +9.7 ps
============================== ================ ================

The worst flat path is channel 1's falling-edge write data into the
association map of slice 6. ``make compact-reports`` gave the clock
insertion and skew (Merino-RLE integration notes, Compact derivative) and the
timing budget of both revisions, and ``make handoff-compact`` passed all 206
items of its read check on both hand-off folders.

DRC draws with other seeds
--------------------------

The slice GDS of attempt 5, which both compact slice revisions share, was
drawn with seeds 2 and 3 (run drc-14s2, 38 windows each, 1,602 and 1,711 s
at ``-j 1``), and the top GDS, which both top revisions share, with seed 2
(run drc-14t, 339 windows, 4,220 s at ``-j 3``). Each passed with no marker
outside the stock rules. The draws ran beside the top whole runs. The draws
of attempt 3's slice (run drc-14s) are superseded. No run has checked every
window of a compact layout.
