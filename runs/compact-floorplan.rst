Compact floorplan attempts (runs fa-1 to fa-5)
==============================================

The compact slice must fit in 16,750 um2, at least 10% under the 53% slice
of 18,640 um2. Five floorplans were laid out from the release 1.3 RTL,
synthesized afresh (1,030.5 um2 of cells), and each was judged at placement
and global route before detailed routing. Each attempt is a settings file of
``flow/compact/floorplan.tcl`` and builds in a folder of its own, for example
``make compact-slice-route COMPACT_BUILD=build/compact-attempt1
COMPACT_FLOORPLAN=flow/compact/attempt1.tcl``. ``make compact-pictures``
draws the placed slice of each. Slacks are at SS with 31.2 ps of setup
uncertainty, hold at FF, on the typical-only SRAM views, so they are
estimates. The router's own messages quoted below are kept with the tool
notes (``tools/log_excerpts.rst``).

============== ============== ============== ============== ============== ==============
figure         fa-1           fa-2           fa-3           fa-4           fa-5
============== ============== ============== ============== ============== ==============
settings       attempt1       attempt2       attempt3       attempt4       attempt5
outline (um)   100.008 x      111.348 x      100.008 x      100.008 x      100.008 x
               167.4          148.5          167.4          167.4          167.4
die area (um2) 16,741.3       16,535.2       16,741.3       16,741.3       16,741.3
channels (um)  16.564,        22.234,        16.564,        16.95,         17.4,
               16.564         22.234         16.564         16.178         15.728
placement WNS  +46.1 ps       stopped        +101.2 ps      -45.0 ps       +28.1 ps
first routes   20,880 tracks  not routed     23,307 tracks  21,405 tracks  15,810 tracks
final overflow 1 track        not routed     none           2 tracks       none
route WNS      +69.4 ps       not routed     +107.7 ps      +112.7 ps      +113.2 ps
route DRC      0              not routed     0              0              0
outcome        overflow       no placement   sign-off DRC   overflow       the compact
============== ============== ============== ============== ============== ==============

Attempt 1 keeps the macro columns, orientations, corridor and pins of the
standard slice and narrows both channels from 22.23 to 16.56 um. The
diagnosis of the release 1.3 slice (run cd-1) found at most 44.7% of the open
M3 and M5 tracks used across either channel, so a quarter less width leaves
the vertical demand near 60%, and no hop of the walk gets longer. Global route
ended one vertical track short on one gcell edge, beside the southwest corner
of level 5 (33.06 to 33.63 um, 29.07 to 29.64 um), where level 5's read data
turn down into the corridor. The router cleared it, but a floorplan with
overflow at global route is not taken.

Attempt 2 is the height lever of the plan. The propagation map leaves
column C for the corridor under column D, beside the read data of both result
memories, which stand at the inner end of columns C and D under levels 6 and
7. Column B keeps the association map at 137.5 um, so the corridor is 11.0 um
under B and 22 um under the other columns. It stopped in global placement,
which found no free rows for the cells outside the channel regions. The
flow's global placement holds each channel's modules to its side of the
inner columns, down to the lowest macro edge, which it takes as the top of
the corridor. With a macro on the south edge the two sides cover every row,
and the corridor's own cells (the configuration registers and the level 5 to
level 6 hop) have none. The compact reuses the flow's stages, so this
arrangement would need a placement script of its own. It also works against
the diagnosis: it lengthens the level 5 to level 6 hop, which has 187.9 ps of
slack today, and moves the map's wires into the rows under column C, which
already carry the fullest M2 and M4 bins of the slice. It was not pursued.

Attempt 3 is attempt 1 with a soft placement blockage of 2 x 4 um in
channel 1 at the southwest corner of level 5. Global route ended with no
overflow, and the slice was routed with +107.5 ps at 1,040 ps and +87.5 ps at
1,000 ps. Its slices passed sign-off (runs so-cs1 and so-ces1), but both
compact tops failed drc (runs so-ct1 and so-cet1): 62 markers of M4's 40 nm
spacing, in the slice GDS at x = 33.31 to 33.34 um, every 2.3 um down
column B's pin edge. The slice's own draws of 38 windows had missed them.
The M5 strap pairs of the slice's grid repeat every 2.7 um from 0.74 um, and
the standard slice keeps every SRAM pin edge at least 0.15 um from them (see
the comment in ``flow/slice/pdn.tcl``). Attempt 3 put column B's pin edge at
33.284 um, inside a pair, whose M4 to M5 vias then landed beside the ends of
the pin wires. The floorplan check now holds every strap 0.15 um from every
SRAM pin edge, and fails on attempt 3's layout with six such lines.

Attempt 4 moves the channels off the pairs without changing the width:
channel 1 takes 16.95 um and channel 2 the 16.178 um left. Global route then
ended two tracks short: one horizontal at the junction of levels 5 and 3 on
column B's pin edge (33.06 to 33.63 um, 71.82 to 72.39 um), where level 5's
address pins meet level 3's read data, and one vertical beside the southeast
corner of level 6 at the corridor (67.83 to 68.40 um, 18.81 to 19.38 um).

Attempt 5 answers both. Column B is 10.3 um shorter than column C, so its
macros stand 1 um apart, which gives each junction about 20 more M4 tracks
for the escapes, and soft blockages keep cells out of the channels beside
level 5's corner (4 x 4 um), the level 5 to level 3 junction (2 x 2 um) and
level 6's southeast corner (2 x 4 um). Six trials on the way, each a full
route of the slice, placed the last overflow track in turn at the next pin
corner:

============================================= ============ =========================== ==========
trial (attempt 4 channels unless given)       first routes final overflow              route WNS
============================================= ============ =========================== ==========
three blockages                               17,970       1, channel 1 at level 5     +90.5 ps
three blockages, level 5 corner 4 um wide     19,148       1, level 5 to 3 junction    +98.9 ps
channels 17.0 and 16.128 um                   23,771       2, level 6 corner           +43.0 ps
channels 17.2 and 15.928 um                   17,448       1, corridor under column C  +100.4 ps
channels 17.4 and 15.728 um                   17,069       1, level 5 to 3 junction    +112.6 ps
column B spread 1 um                          16,049       2, corridor under column C  +93.2 ps
both (attempt 5)                              15,810       none                        +113.2 ps
============================================= ============ =========================== ==========

Channels of 17.4 and 15.728 um keep the pin edges of columns B to D at
least 0.66 um clear of the strap pairs. With column B spread, the first routes overflow least of all
attempts, and global route ends with none. Its tightest area is (31.9, 66.1)
to (34.2, 68.4) um at 98% of what detailed routing can fill. Usage by layer is
M2 10.6%, M3 38.3%, M4 22.2% and M5 17.3%, against 8.9%, 34.4%, 20.5% and
16.7% for the standard slice in run cd-1. The worst path is channel 1's
falling-edge write data into the association map, +113.3 ps in the final
layout and +87.3 ps at 1,000 ps, so the 1.0 GHz revision has room. Hold is
+9.8 ps at FF. The placement estimate, +28.1 ps, comes from the path out of
the association map into the root, which repair after the clock tree mends.
Attempt 5 is the compact slice, and the floorplan check with the compact rules
and the strap rule passes on it.

.. image:: ../doc/images/compact_attempt1.png
   :width: 120
   :alt: attempt 1, placed

.. image:: ../doc/images/compact_attempt2.png
   :width: 120
   :alt: attempt 2, floorplan only

.. image:: ../doc/images/compact_attempt3.png
   :width: 120
   :alt: attempt 3, placed

.. image:: ../doc/images/compact_attempt4.png
   :width: 120
   :alt: attempt 4, placed

.. image:: ../doc/images/compact_attempt5.png
   :width: 120
   :alt: attempt 5, placed

The pictures are, from the left, the placed slices of attempts 1, 3, 4 and 5
and the floorplan of attempt 2, which never placed, in attempt order, drawn by
``make compact-pictures``.

Compact top (runs ct-1 and ct-2)
--------------------------------

The top's floorplan script derives the outline from the compact slice's
abstract as before: slices on the 0.432 um grid, 10.152 um channels, a
10.26 um spine, the 34.128 um west strip, 6.21 um port strips and a 4.104 um
east margin, 468.72 x 357.48 um or 167,558 um2. Run ct-1 was the top of
attempt 3. Run ct-2 is the top of attempt 5: its global route began with
42,521 tracks over on 5,163 gcell edges and ended with none, and the final
top has +130.0 ps of setup at 1,040 ps and +9.7 ps of hold at FF.

Timing ECO rounds (runs ce-s2 and ce-t2)
----------------------------------------

One round at each level, at 1,000 ps with the base's 31.2 ps, started at
+87.3 ps (slice) and +106.8 ps (top) with TNS 0 and hold +9.8 and +9.7 ps at
FF, and changed none of the 9,585 and 3,436 instances (caps 287 and 103). The
1.0 GHz revision is therefore the base layout timed at 1,000 ps, as in
release 1.0, and its DEF and GDS files equal the base's at both levels. The
rounds of attempt 3 (ce-s1 and ce-t1) had also changed nothing.

Not checked here: attempt 2 was not routed, so its overflow and route timing
are unknown. The trials of attempt 5 were routed in scratch folders and are
not rebuilt by a make target.
