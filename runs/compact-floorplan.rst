Compact floorplan attempts (runs fa-1 to fa-3)
==============================================

The compact slice must fit in 16,750 um2, at least 10% under the 53% slice
of 18,640 um2. Three floorplans were laid out from the release 1.3 RTL,
synthesized afresh (1,030.5 um2 of cells), and each was judged at placement
and global route before detailed routing. Each attempt is a settings file of
``flow/compact/floorplan.tcl`` and builds in a folder of its own, for example
``make compact-slice-route COMPACT_BUILD=build/compact-attempt1
COMPACT_FLOORPLAN=flow/compact/attempt1.tcl``. ``make compact-pictures``
draws the placed slice of each. Slacks are at SS with 31.2 ps of setup
uncertainty, hold at FF, on the typical-only SRAM views, so they are
estimates.

================ ====================== ====================== ======================
figure           fa-1, narrower         fa-2, shorter          fa-3, narrower with a
                 channels               columns                corner kept free
================ ====================== ====================== ======================
settings         ``attempt1.tcl``       ``attempt2.tcl``       ``attempt3.tcl``
outline (um)     100.008 x 167.4        111.348 x 148.5        100.008 x 167.4
die area (um2)   16,741.3               16,535.2               16,741.3
utilization      59.0%                  59.8%                  59.0%
channels (um)    16.564                 22.234                 16.564
placement WNS    +46.1 ps               stopped (GPL-0303)     +101.2 ps
first routes     20,880 tracks over     not routed             23,307 tracks over
final overflow   1 track, M3            not routed             none
route WNS        +69.4 ps               not routed             +107.7 ps
route DRC        0                      not routed             0
================ ====================== ====================== ======================

Attempt 1 keeps the macro columns, orientations, corridor and pins of the
standard slice and narrows both channels from 22.23 to 16.56 um. The
diagnosis of the release 1.3 slice (run cd-1) found at most 44.7% of the open
M3 and M5 tracks used across either channel, so a quarter less width leaves
the vertical demand near 60%, and no hop of the walk gets longer. Global route
ended one track short on one gcell edge, vertical, at (33.06, 29.07) to
(33.63, 29.64) um, beside the southwest corner of level 5, where its read data
turn down into the corridor::

  violation type: Vertical congestion
  srcs: net:_0537_ net:u_level3._0083_ net:u_level5._057_ net:u_level5._058_ ...
  comment: capacity:5 usage:6 congestion:1

The router cleared it, but a floorplan with overflow at global route is not
taken. Its worst path at route was level 3's internal match, +69.4 ps.

Attempt 2 is the height lever of the plan. The propagation map leaves
column C for the corridor under column D, beside the read data of both result
memories, which stand at the inner end of columns C and D under levels 6 and
7. Column B keeps the association map at 137.5 um, so the corridor is 11.0 um
under B and 22 um under the other columns. It stopped in global placement::

  [ERROR GPL-0303] Region top-level has no free row area for its instances.

The flow's global placement holds each channel's modules to its side of the
inner columns, down to the lowest macro edge, which it takes as the top of the
corridor. With a macro on the south edge the two sides cover every row, and
the corridor's own cells (the configuration registers and the level 5 to
level 6 hop) have none. The compact reuses the flow's stages, so this
arrangement would need a placement script of its own. It also works against
the diagnosis: it lengthens the level 5 to level 6 hop, which has 187.9 ps of
slack today, and moves the map's wires into the rows under column C, which
already carry the fullest M2 and M4 bins of the slice. It was not pursued.

Attempt 3 is attempt 1 with a soft placement blockage of 2 x 4 um in
channel 1 at the southwest corner of level 5 (from 2 um west and 3 um south of
the corner). Global placement puts fewer cells beside the pins there, and
global route ends with no overflow. Its tightest area is the same spot, at
103% of what detailed routing can fill, with 0.1% of the die above 100%.
Usage by layer is M2 8.6%, M3 34.4%, M4 20.5% and M5 16.9%, against 8.9%,
34.4%, 20.5% and 16.7% for the standard slice in run cd-1. Its worst path is
the falling-edge write data into the association map, +107.7 ps at route and
+107.5 ps in the final layout, and +87.5 ps at 1,000 ps, so the 1.0 GHz
revision has room. Hold is +9.8 ps at FF. Attempt 3 is the compact slice.

.. image:: ../doc/images/compact_attempt1.png
   :width: 150
   :alt: attempt 1, placed

.. image:: ../doc/images/compact_attempt2.png
   :width: 150
   :alt: attempt 2, floorplan only

.. image:: ../doc/images/compact_attempt3.png
   :width: 150
   :alt: attempt 3, placed

The pictures are, from the left, the placed slices of attempts 1 and 3 and the
floorplan of attempt 2, which never placed, drawn by ``make
compact-pictures``.

Compact top (run ct-1)
----------------------

The top's floorplan script derives the outline from the compact slice's
abstract as before: slices on the 0.432 um grid, 10.152 um channels, a
10.26 um spine, the 34.128 um west strip, 6.21 um port strips and a 4.104 um
east margin, 468.72 x 357.48 um or 167,558 um2. Global route of the top began
with 42,110 tracks over on 5,009 gcell edges and ended with none. The final
top has +96.1 ps of setup at 1,040 ps and +7.6 ps of hold at FF, and the
floorplan check with the compact rules passed on the placed top.

Timing ECO rounds (runs ce-s1 and ce-t1)
----------------------------------------

One round at each level, at 1,000 ps with the base's 31.2 ps, started at
+87.5 ps (slice) and +72.9 ps (top) and changed nothing::

  round: 0 resized, 0 added, 0 nets rerouted
  since the base: 0 of 9177 instances changed or added (0.00%, cap 275)
  since the base: 0 of 3455 instances changed or added (0.00%, cap 103)

The 1.0 GHz revision is therefore the base layout timed at 1,000 ps, as in
release 1.0. Its DEF and GDS files equal the base's at both levels.

Not checked here: attempt 2 was not routed, so its overflow and route timing
are unknown, and no attempt shrank the channels further than attempt 1.
