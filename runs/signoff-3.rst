Third whole sign-off, both levels
=================================

Runs so-s3 and so-t3 were ``signoff run signoff/merino_slice.toml -j 8
--record`` and then the same on ``signoff/merino_top.toml``, on a clean
rebuild at commit 245bb36. Both ended in SIGNOFF PASS. Runs so-es1 and so-et1
were the whole runs of the 1.0 GHz revision on the same bases, whose ECO
round changed no instance at either level (slice +51.7 ps, top +66.7 ps at
SS in the round's own timing). They passed too.

SRAM pin gaps
-------------

Run so-t2 had found 54 M4.S.2 markers at the left-edge pins of the SRAMs at
x = 38.954 um in each slice. The merged GDS showed their cause. The slice's
M5 pairs stood at an offset of 1.2 um, so a VDD strap (x = 38.94 to 39.06 um)
lay over that pin edge, and its M4-M5 via onto the SRAM's supply stripe had an
M4 pad from x = 39.008 um. The routed wire on each signal pin ends at 38.978
um, 30 nm from that pad, where M4 needs 40 nm. The pin and the pad are on
different nets, so the fault is real and not an artefact of the empty SRAM
cells. Each slice had 21 such gaps, in the three SRAMs of that column alone.

The pairs now stand at an offset of 0.74 um. The SRAM pin edges (x = 16.72,
38.954, 50.164, 72.394 and 94.628 um) fall 0.128 to 2.194 um past a multiple of
the 2.7 um pitch, and at 0.74 um every pair keeps at least 0.15 um from each
of them. A scan of the merged slice GDS for M4 gaps under 40 nm across
tips finds none (it found 21 before), and the top GDS has none either.

Other changes
-------------

* The first rebuild stopped in scan stitching. Each scan input had been tied
  to its flop's data net until stitching, and the timing-driven placement's
  buffering moved one onto a copy of that net. The scan inputs now stay open
  until the chains are stitched, and the stitch stops on one that is
  connected.
* The GDS merges no longer write dates into the library header, so the same
  inputs give the same file. A level that was signed off on a GDS then still
  matches after a rebuild of the same layout.
* The top's hand-off LEF has its obstruction cleared round each pin, as the
  slice's had. None of its 705 pins lies under an obstruction of its layer.

Results
-------

========================= ================ ================ ================ ================
figure                    so-s3 (slice)    so-t3 (top)      so-es1 (slice)   so-et1 (top)
========================= ================ ================ ================ ================
clock period              1,040 ps         1,040 ps         1,000 ps         1,000 ps
setup slack, SS           +78.8 ps         +88.3 ps         +58.8 ps         +65.1 ps
setup slack, TT and FF    +175.9, +219.4   +234.5, +318.3   +155.9, +199.4   +211.3, +295.1
hold slack, SS and FF     +21.9, +9.7      +20.3, +10.0     +21.9, +9.7      +20.3, +10.0
static IR drop            0.32%            1.16%            0.33%            1.18%
power, workload           72.3 mW          579.0 mW         73.6 mW          590.2 mW
clock skew                36.4 ps          7.4 ps           36.4 ps          7.4 ps
DRC windows               41 of 204        375 of 1,872     41 of 204        375 of 1,872
verdict                   PASS             PASS             PASS             PASS
========================= ================ ================ ================ ================

The top's lvs passed (7 of 7), with the slice traced to its pins, and the
crossings check passed with the synchronizer entry of mode func alone. The
DRC deck found no marker outside the rules that stock blocks break
(494,638 stock markers at the top, 16,804 in the slice). The power and IR
figures rest on the typical-only SRAM views, so they are estimates.

The closing lines of run so-t3:

::

    PASS  drc          3 of 3 items passed, 996 s
            note: the deck ran on 375 of the die's 1872 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS merino_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing on the same layouts (``make top-flat-timing``) gave setup
+53.9 ps at SS (inside slice 6, channel 2 to the propagation SRAM) and hold
+9.0 ps at FF (the reset synchronizer to the parser's scan input). Its
1,272 unannotated drivers are the SRAM read outputs that nothing loads.

The slice's rows still reach its north and south edges, and the edge rails
with their via stacks lie up to 23 nm past its die. The attempt to change
that is in the fourth sign-off record.
