The 1.0 GHz revision
====================

The revision times the routed bases of both levels at ``CLOCK_PERIOD=1000``
with the same constraints. The setup uncertainty stays at 31.2 ps, the locked
limit, which is more than the 3% of 1,000 ps that the specification asks.
Each round may only resize, swap thresholds and add buffers, stops with an
error above 3% of the level's instances, and routes only the nets of cells
that it changed.

====== ===== ========= ===== =============================== ========================= ========
level  round WNS (SS)  TNS   worst hold                      changed instances         SLVT
====== ===== ========= ===== =============================== ========================= ========
slice  1     +62.6 ps  0     +7.0 ps FF, +23.4 ps SS         0 of 9,294 (cap 278)      0.2%
top    1     +61.6 ps  0     +5.7 ps FF, +13.7 ps SS         0 of 3,529 (cap 105)      0%
====== ===== ========= ===== =============================== ========================= ========

Both levels meet 1,000 ps on the base databases, so round 1 changes nothing
and no later round was run. The revision's databases equal the base's. Its
sign-off subsets (lock, frozen, slack, electrical, clocks, routing and sdc)
pass at both levels: slice setup +64.7 ps at SS and hold +7.0 ps at FF, top
setup +71.6 ps and hold +6.3 ps. The frozen check starts from the base's
netlist, since a start equal to the final layout is refused as a start.

The round's machinery was also run with a forced setup margin on scratch
copies: 16 cells resized and 43 nets rerouted in the slice (+62.6 to
+90.2 ps, no DRC marker), 9 cells resized at the top. Buffers for setup were
never exercised. Whole sign-off runs of the revision were not run.
