Whole sign-off of the patched revisions (runs so-bs1 to so-bgt1)
================================================================

Runs so-bs1, so-bt1, so-bes1, so-bet1, so-bgs1 and so-bgt1 were the whole runs
of the six patched configurations (``-j 4``, slices side by side, then tops
side by side), with ``--record``. The stages of commit 69f90fe rebuilt the
same layouts byte for byte afterwards, once the round script had gained its
list of rerouted nets. Each gave SIGNOFF PASS. The slices' ``frozen`` check started
from the release 1.1 slice layouts, and the tops' from the released top
netlists.

========================= ================ ================ ================ ================ ================ ================
figure                    so-bs1 (slice)   so-bt1 (top)     so-bes1 (slice)  so-bet1 (top)    so-bgs1 (slice)  so-bgt1 (top)
========================= ================ ================ ================ ================ ================ ================
clock period              1,040 ps         1,040 ps         1,000 ps         1,000 ps         870 ps           870 ps
setup slack, SS           +97.7 ps         +92.8 ps         +68.9 ps         +69.6 ps         +10.8 ps         +2.6 ps
setup slack, TT and FF    +181.3, +213.0   +235.5, +319.6   +161.3, +193.0   +212.3, +296.4   +95.8, +127.4    +150.8, +229.6
hold slack, SS and FF     +27.0, +9.2      +17.5, +9.0      +27.0, +9.2      +17.5, +9.0      +27.0, +9.2      +17.6, +9.3
cells added, resized      98, 0            0, 0             98, 0            0, 0             98, 18           0, 0
nets rerouted             144              n/a              144              n/a              196              n/a
static IR drop            0.32%            1.16%            0.33%            1.18%            0.37%            1.27%
power, workload           72.4 mW          580.0 mW         73.8 mW          591.2 mW         79.2 mW          634.6 mW
clock skew                29.4 ps          9.0 ps           29.4 ps          9.0 ps           29.3 ps          8.7 ps
DRC violations            0                0                0                0                0                0
verdict                   PASS             PASS             PASS             PASS             PASS             PASS
========================= ================ ================ ================ ================ ================ ================

The power and IR figures rest on the typical-only SRAM views, so they are
estimates. DRC ran on the sampled windows of the default draw, as in every
whole run.

The closing lines of run so-bgt1:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  frozen       4 of 4 items passed, 14 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 83 s
    PASS  electrical   13 of 13 items passed, 84 s
    PASS  crossings    3 of 3 items passed, 84 s
    PASS  slack        36 of 36 items passed, 86 s
    PASS  corners      11 of 11 items passed, 87 s
    PASS  placement    4 of 4 items passed, 87 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  rtl          6 of 6 items passed, 110 s
    PASS  routing      5 of 5 items passed, 172 s
    PASS  exceptions   3 of 3 items passed, 173 s
    PASS  clocks       10 of 10 items passed, 173 s
    PASS  constrained  19 of 19 items passed, 173 s
    PASS  sdc          20 of 20 items passed, 174 s
    PASS  lvs          7 of 7 items passed, 183 s
    PASS  power        3 of 3 items passed, 215 s
    PASS  macros       7 of 7 items passed, 254 s
    PASS  coverage     3 of 3 items passed, 323 s
    PASS  ir           2 of 2 items passed, 339 s
    PASS  bench        15 of 15 items passed, 345 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  mutants      2 of 2 items passed, 803 s
    PASS  drc          3 of 3 items passed, 1722 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS merino_top-blackhole-grade: 30 passed; not applicable: antenna, rebuilt, faults, record
