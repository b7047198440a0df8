Second whole sign-off of the slice
==================================

Run so-s2 was ``signoff run signoff/merino_slice.toml -j 4 --record`` on the
slice rebuilt after run so-s1: the slice's ready ignores a bubble sampled in
reset, the scheduler's queue assertions are gone, the M5 straps stand at a
2.7 um pitch, the GDS merge reads every cell LEF, and the testbench catches
every mutant of the draw. The verdict was SIGNOFF PASS, with 27 checks
passed and frozen, antenna, rebuilt, levels, goals, faults and record not
applicable. Its figures are in ``runs/signoff.csv``.

============================= ======================================================
figure                        run so-s2
============================= ======================================================
setup slack, func             SS +84.7 ps, TT +195.9 ps, FF +229.5 ps
hold slack, func              SS +23.4 ps, FF +7.0 ps
shift                         setup +4,295.9 ps at SS, hold +7.0 ps at FF
clock latency, skew           258 ps at SS, 23 ps; clock-pin slew 31.1 ps at TT
port register skew            12.8 ps from the mean arrival
static IR drop                0.28% (1.9 mV), limit 1.0% (estimate)
power, workload               72.3 mW, 68.7 mW of it in the SRAMs (estimate)
coverage                      100% of lines and of branches
mutants                       30 of 30, control 20 of 20
placed cells                  9,282 (6,808 logic, 2,103 registers), 55.5%
DRC, router                   0 and 0 (16,103 stock markers, as a stock block)
============================= ======================================================

The sign-off report's closing lines:

::

    PASS  ir           2 of 2 items passed, 535 s
    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  drc          3 of 3 items passed, 661 s
    PASS  mutants      2 of 2 items passed, 675 s
    SIGNOFF PASS merino_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The power and IR figures rest on the typical-only SRAM views and the
specification's SRAM powers, so they are estimates.
