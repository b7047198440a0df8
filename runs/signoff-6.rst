Sixth whole sign-off: corrected limits and release bars
=======================================================

Runs so-s6, so-t8, so-es4 and so-et4 were the whole runs of both levels and
of the 1.0 GHz revision under the corrected limits, at commits 890021e (slices) and 8222f68 (tops),
which differ in a picture script alone (``-j 4``). The locked limits now plan 14,000 cells a slice and 2,400 at the
top, twice the planned synthesized size, and hold each level's die area to a
goal (slice 18,450 to 18,825 um2, top 184,000 um2 at most). The pending row
``lock-cells`` was removed with them, and ``signoff/pending`` is empty.

The layouts were rebuilt from an empty build folder. Every input that the
runs read, except the new limits, has the sha256 that runs so-s5, so-t7,
so-es3 and so-et3 recorded, so the layouts are the signed-off ones.

Results
-------

========================= ================ ================ ================ ================
figure                    so-s6 (slice)    so-t8 (top)      so-es4 (slice)   so-et4 (top)
========================= ================ ================ ================ ================
clock period              1,040 ps         1,040 ps         1,000 ps         1,000 ps
setup slack, SS           +97.7 ps         +92.8 ps         +77.7 ps         +69.6 ps
setup slack, TT and FF    +181.3, +213.0   +235.5, +319.6   +161.3, +193.0   +212.3, +296.4
hold slack, SS and FF     +27.0, +9.2      +17.5, +9.0      +27.0, +9.2      +17.5, +9.0
synthesized cells         6,811            1,107            6,811            1,107
die area (goal)           18,639.7 um2     183,773 um2      18,639.7 um2     183,773 um2
static IR drop            0.32%            1.16%            0.33%            1.18%
power, workload           72.4 mW          579.8 mW         73.8 mW          590.9 mW
clock skew                29.4 ps          9.0 ps           29.4 ps          9.0 ps
DRC windows               41 of 204        375 of 1,872     41 of 204        375 of 1,872
verdict                   PASS             PASS             PASS             PASS
========================= ================ ================ ================ ================

Every figure equals the one that runs/signoff.csv holds from runs so-s5 to
so-et3, and the record check passed in each run. The power and IR figures
rest on the typical-only SRAM views, so they are estimates.

The closing lines of run so-t8:

::

    PASS  goals        2 of 2 items passed, 0 s
    figures: ... synth_cells=1107 die_area_um2=1.8377e+05 ... setup_slack_ns=0.092775 hold_slack_ns=0.009037
    SIGNOFF PASS merino_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release bars
------------

``signoff run --release`` was then run on each configuration on the same build,
each with its own ``--out`` (runs rel-s6, rel-t8, rel-es4 and rel-et4), with
an empty ``signoff/pending``. Their figures equal those of the whole runs.

======== ================== ==========================================================
run      configuration      verdict
======== ================== ==========================================================
rel-s6   merino_slice       SIGNOFF PASS, 29 passed
rel-es4  merino_slice_eco   SIGNOFF PASS, 30 passed
rel-t8   merino_top         SIGNOFF PASS, 30 passed
rel-et4  merino_top_eco     SIGNOFF PASS, 31 passed
======== ================== ==========================================================

Worst endpoints
---------------

The five worst setup endpoints at SS and hold endpoints at FF of each level
alone, from ``make reports`` on the layouts of these runs (the flow's own
extraction, so the slice's setup reads 7.4 ps below sign-off's). At 1,000 ps the
setup slacks are 20 ps lower on the half-cycle paths and 40 ps lower on the
others, and hold is unchanged.

===== ===== ======== ================================================ ===============================================
level check slack    endpoint                                         startpoint
===== ===== ======== ================================================ ===============================================
slice setup +90.3 ps ``u_result.u_propagation.u_macro/wd_in[48]``      ``u_channel2.out_data[48]`` (falling edge)
slice setup +91.6 ps ``u_result.u_result1.u_macro/wd_in[48]``          ``u_channel2.out_data[48]`` (falling edge)
slice setup +101.5   ``u_result.u_result0.u_macro/wd_in[48]``          ``u_channel2.out_data[48]`` (falling edge)
slice setup +102.1   ``u_config.commit_group[0]/D``                    ``cfg_write``
slice setup +104.9   ``u_level0.u_memory.u_macro/wd_in[5]``            ``u_channel1.out_data[5]`` (falling edge)
slice hold  +9.3 ps  ``u_level7.read_payload[1]/SI``                   ``u_level7.read_payload[0]``
slice hold  +9.5 ps  ``u_level6.node_result_base[8]/SI``               ``u_level6.node_result_base[7]``
slice hold  +10.9 ps ``u_result.fetch_tag[3]/SI``                      ``u_result.fetch_tag[14]``
slice hold  +10.9 ps ``u_channel1.out_data[44]/SI``                    ``u_channel1.out_data[52]``
slice hold  +11.0 ps ``u_channel2.out_data[100]/SI``                   ``u_channel2.out_data[108]``
top   setup +93.8 ps ``u_parser.g_chunk[2].u_gate.u_cell/ENA``         ``req_data[55]``
top   setup +99.9 ps ``u_parser.g_chunk[0].u_gate.u_cell/ENA``         ``req_data[55]``
top   setup +109.9   ``u_parser.item_valid/D``                         ``req_data[51]``
top   setup +114.7   ``u_parser.g_chunk[3].u_gate.u_cell/ENA``         ``req_data[55]``
top   setup +121.3   ``u_parser.g_chunk[1].u_gate.u_cell/ENA``         ``req_data[55]``
top   hold  +8.3 ps  ``u_parser.g_chunk[1].bits[25]/SI``               ``u_reset_sync.second_stage``
top   hold  +10.2 ps ``u_write_sched.head_valid/SI``                   ``u_write_sched.tail_valid``
top   hold  +10.9 ps ``u_write_sched.head_entry[94]/SI``               ``u_write_sched.head_entry[126]``
top   hold  +11.7 ps ``u_write_sched.head_entry[86]/SI``               ``u_write_sched.head_entry[80]``
top   hold  +12.1 ps ``u_write_sched.head_entry[42]/SI``               ``u_write_sched.head_entry[8]``
===== ===== ======== ================================================ ===============================================

Register names drop their cell suffix here. Every worst hold endpoint is a
scan input, timed in ``func`` because the scan data pins keep their checks
with ``scan_en`` at 0. The half-cycle write data are the slice's worst setup
paths, and the request input through the parser's chunk gates the top's.

DRC coverage
------------

Each draw of the deck checks 41 of the slice's 204 windows and 375 of the
top's 1,872. The slice's GDS has been checked in five draws (seeds 1 to 5)
and the top's in three (seeds 1 to 3), the other seeds in the record Fifth whole sign-off: slice edges and a closed
slice LEF, on GDS files that the runs above read again unchanged. The reports
give the count of windows in a draw but not where they lie, so the share of
the die that the draws covered together cannot be counted from them. At the
top it is at most 3 x 375 of 1,872 windows (60%).

Not run
-------

The DRC deck was not run on every window. Flat timing, the clock report and
the budget report use the flow's extraction, not sign-off's.
