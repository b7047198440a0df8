Diagnosis at 870 ps (run gd-1)
==============================

Before any round of the 1.15 GHz revision, ``make grade-diagnosis`` timed
the routed release 1.0 layouts at 870 ps with the revision's constraints
(setup uncertainty 31.2 ps, hold 8 ps, port budgets as shares of 870 ps).
Each level was timed alone by sign-off (``signoff run --only timing`` on the
revision's configurations, pointed at the release 1.0 layouts), and the
whole block flat with the own script, on the flow's parasitics. The top was
timed with the release 1.0 slice views. All figures rest on the
typical-only SRAM views and are estimates.

================ ============ ========== ========= =================== =======================================
level            setup (SS)   TNS        hold (FF) failing endpoints   worst path
================ ============ ========== ========= =================== =======================================
slice, sign-off  -27.3 ps     -121.2 ps  +9.2 ps   12 of 5,210         level 5 node memory to its result offset
top, sign-off    -5.8 ps      -6.1 ps    +9.0 ps   3 of 2,504          ``req_data[55]`` to a parser clock gate
flat, own script -33.7 ps     -2,046.9   +6.0 ps   all slices          as the slice
================ ============ ========== ========= =================== =======================================

The top also failed its minimum period at the slice's clock pin (-33.7 ps
at each of the 8 slices). That figure comes from the slice view and is the
slice's own worst path, so it follows the slice.

Path groups
-----------

The groups of the specification's timing budget, from ``make report-budget``
on the same layouts (flow parasitics, SS). Failing is the group's count of
endpoints under 0, TNS their total, and cells and wires split the worst
path's delay from the launching clock pin or port.

=============================================== ======== ======= ======== ====== ======
group                                           slack    failing TNS      cells  wires
=============================================== ======== ======= ======== ====== ======
level hop, first cycle, levels 0 to 6           -33.7    5       -79.5    797.4  3.9
level hop, first cycle, level 7                 -26.8    2       -27.4    828.3  1.8
level hop, second cycle                         +11.6    0       0        744.9  11.1
root index and epoch multiplexer                +30.3    0       0        727.5  27.3
selection, first cycle                          -19.9    5       -68.5    798.2  11.1
write data, falling-edge register to SRAM       +5.3     0       0        271.0  28.5
write data, edge register to falling-edge       +179.4   0       0        171.0  1.9
write data to SRAM, flat                        -10.0    16      -139.7   271.0  28.5
``cfg_*`` bus, spine register to slice edge     +1.5     0       0        643.6  107.0
request inputs                                  +4.0     0       0        254.2  15.4
``req_ready`` outputs                           +71.1    0       0        342.3  43.7
response outputs                                +66.3    0       0        290.1  32.2
request inputs to the slice edge                +82.6    0       0        183.5  1.9
=============================================== ======== ======= ======== ====== ======

Of the first-cycle levels, levels 1, 2, 3, 5 and 7 miss (-19.1, -8.4,
-15.7, -33.7 and -26.8 ps) and levels 0, 4 and 6 meet (+35.8, +0.3 and
+4.6 ps). The flow's parasitics read the slice 6.4 ps worse than sign-off's.

Classes and their repair
------------------------

- SRAM-output cones (level hops and selection, first cycle). The path is the
  SRAM's clock-to-output time (240 ps, 10% derated) and then a ripple of
  ``FAx1`` full adders in the result offset, or the candidate compare. Wires
  are under 2% of it, so sizing buys little and ``FAx1`` has no larger size.
  The repair is a threshold swap from RVT to LVT along the 12 failing cones,
  five to eight cells each, some shared: about 60 to 100 of the slice's cap
  of 280.
- Half-cycle write data, flat. Alone, the slice meets by 5.3 ps. Flat, the
  launching falling edge and the capturing rising edge share no credit for
  the common path in the top's tree, which takes 15.4 ps, and two ends a
  slice miss. The path is a falling-edge flop, an RVT inverter and an RVT
  ``BUFx3`` that drives three SRAM inputs (101 ps at a 138 ps slew). The
  repair is a size or threshold step on those two cells in each failing
  bit: 4 to 10 cells.
- Request input to the parser's clock gates (top, -5.8 ps at sign-off).
  Cells carry 94% of it, through the input buffer and the enable's AND
  gates: a few size steps, well under the top's cap of 91.
- ``cfg_*`` bus (flat +1.5 ps, wires 14% of the path). Sizing the drivers of
  the long spine routes, where a round reaches them at all.

Hold is +9.2 ps in the slice and +9.0 ps at the top at FF, with 8 ps of
uncertainty, so threshold swaps on the setup cones need watching but no
class needs hold repair up front.
