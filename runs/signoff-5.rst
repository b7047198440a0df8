Fifth whole sign-off: slice edges and a closed slice LEF
=======================================================

Runs so-s5, so-t7, so-es3 and so-et3 were the whole runs of both levels
(``-j 8 --record``) and of the 1.0 GHz revision, at commit 5a15cf7. They
follow the withdrawn attempt of the fourth sign-off record, with its edge
change taken again and the slice's LEF closed.

Changes
-------

* The slice has no rows along its north and south edges, and its M5 straps
  and supply pins are clipped to the die. A scan of the merged slice GDS finds
  no shape past the die on M1 to M5 or V1 to V4 (before: up to 23 nm on the
  north and south edges), and the slice LEF keeps within its size.
* The slice's LEF closes M1 to M5 over the whole slice, with rooms only round
  its pins, as cut before, and the supply pins left open. The top's router no
  longer enters the slice. Before, it ran wires up to 1.5 um inside the slice
  edges on M2 to M4 (166, 1,010 and 1,052 shapes at the top of run so-t3),
  and once the edge rows were gone it put vias 20 nm from pin metal that the
  abstract hid (run so-t4). The scan of the routed top finds no top shape
  inside a slice on M1 to M4, and no M4 or M5 tips under 40 nm apart.

Results
-------

========================= ================ ================ ================ ================
figure                    so-s5 (slice)    so-t7 (top)      so-es3 (slice)   so-et3 (top)
========================= ================ ================ ================ ================
clock period              1,040 ps         1,040 ps         1,000 ps         1,000 ps
setup slack, SS           +97.7 ps         +92.8 ps         +77.7 ps         +69.6 ps
setup slack, TT and FF    +181.3, +213.0   +235.5, +319.6   +161.3, +193.0   +212.3, +296.4
hold slack, SS and FF     +27.0, +9.2      +17.5, +9.0      +27.0, +9.2      +17.4, +9.0
static IR drop            0.32%            1.16%            0.33%            1.18%
power, workload           72.4 mW          579.8 mW         73.8 mW          590.9 mW
clock skew                29.4 ps          9.0 ps           29.4 ps          9.0 ps
DRC windows               41 of 204        375 of 1,872     41 of 204        375 of 1,872
verdict                   PASS             PASS             PASS             PASS
========================= ================ ================ ================ ================

The rows cover 18,579.5 um2 of the 18,639.7 um2 die, and the routed slice
fills 55.7% of them. The ECO rounds changed no instance (slice +70.3 ps,
top +67.9 ps at SS at 1,000 ps in the round's own timing). The power and IR
figures rest on the typical-only SRAM views, so they are estimates.

Flat timing on the same layouts gave setup +75.0 ps at SS (inside slice 0,
channel 2 to the propagation SRAM) and hold +6.0 ps at FF (``req_data[236]``
to a request register of slice 4). The scan shift, reset X and threshold
checks passed on these layouts.

The closing lines of run so-t7:

::

    PASS  drc          3 of 3 items passed, 852 s
            note: the deck ran on 375 of the die's 1872 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS merino_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The DRC deck samples windows, so it was run again on the same GDS files with
other seeds (``--only drc --seed N``, each with its own ``--out``): seeds 2
and 3 at the top (375 windows each) and seeds 2 to 5 in the slice (41
windows each). Every one passed with no marker outside the stock rules.
Windows shared between draws were not counted, so the share of the die that
the deck has seen is not stated.
