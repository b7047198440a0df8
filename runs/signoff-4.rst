Slice edges, attempted and withdrawn
====================================

The slice's edge rails and their via stacks lie up to 23 nm past its die on
M1 to M5. These runs tried to remove that. They ran in a second checkout at
commits aa37fab and 32d2bf0, which were then reverted.

Change
------

The floorplan dropped the rows along the north and south edges, and the
grid script clipped the M5 straps and supply pins to the die. A scan of the
merged slice GDS found no shape past the die on any layer, and the slice LEF
kept to its size. Placement and routing closed with setup +90.3 ps at SS.

Runs
----

============ ======================================== =========== ============================================
run          command                                  verdict     failing items
============ ======================================== =========== ============================================
so-s4        slice, whole, ``--record``               PASS        none, setup +97.7 ps SS, hold +9.2 ps FF
so-es2       slice revision, whole                    PASS        none
so-t4        top, whole                               FAIL        drc: 8 M5.S.2 in 375 of 1,872 windows
so-t5        top, whole, abstract room held at pin    stopped     routing: 2,716 Lef58EolKeepOut on M5
so-et2       top revision, whole, same abstract       stopped     routing, as so-t5
so-t6        top, ``--only routing``, own metal       FAIL        routing: 458 Lef58EolKeepOut, 1 VDD-VSS short
============ ======================================== =========== ============================================

Diagnosis
---------

Without the edge rows the slice has an empty band 0.27 um deep along its
corridor edge, and its abstract leaves it open. The top's router entered it
on M4 and climbed to M5 inside the room that the abstract step clears round
each pin. That room also hides the pin's own wire and via, and the top
placed its vias 20 nm from them, where M5 needs 40 nm end to end (run
so-t4, at x = 110.08, 327.6 and 352.86 um on the spine side of the north
slices and x = 231.46 um on the south ones). The old slice had cells in the
band, and no such gap was found in its top (0 in a scan of the whole top GDS
for M5 tips under 40 nm, against 5 in the new one).

Runs so-t5 and so-et2 were stopped once routing had failed, before their
drc. Two changes to the abstract step were tried. Holding the room to the depth
of the pin (so-t5) let the top's wires end on the pin with their end-of-line
keep-out in the obstruction of the pin's own wire. Joining the own wire to
the pin's port (so-t6) moved the same fault to the edge of the room and
joined a VSS strap to VDD through a merged obstruction.

Outcome
-------

Both commits were reverted. The edge change was then taken again with the
slice's LEF closed on M1 to M5 but round its pins, which keeps the top's
router out of the slice (fifth sign-off record).
