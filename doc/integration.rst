Merino-RLE integration notes
============================

Merino-RLE (``merino_top``) is a hard block of 514.08 x 357.48 um in ASAP7,
routed on M1 to M7. It contains eight lookup slices, one per packet pipeline,
and the configuration logic on pipeline 0. Its behaviour at the ports is given
in the interface document (Merino-RLE interface), and its structure in the
specification (Merino-RLE specification).

Ports and pin placement
-----------------------

Coordinates are from the block's southwest corner, as routed in run so-t8.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - ports
     - edge
     - position
   * - ``req_valid[p]``, ``req_ready[p]``, ``rsp_valid[p]`` and pipeline p's
       bits of ``req_data`` and ``rsp_data``, for p = 0 to 3
     - north
     - over slice p, x = 54.2 + 121.392p to 116.3 + 121.392p
   * - the same ports of pipelines 4 to 7
     - south
     - over slice p, x = 54.2 + 121.392(p-4) to 116.3 + 121.392(p-4)
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - y = 169.1 to 187.5, at the spine (``clk`` at y = 178.76 on M4)

Within a pipeline's span the request pins stand over the west half and the
response pins over the east half. Each pipeline has 83 signal pins, on M5 over
the slice. The west pins are on M4.

The 30 x 30 um keep-out at the southwest corner is left for the chip's thermal
and process monitor. The block has no cell, wire, pin or grid shape in it.

Power
-----

The supply pins, VDD and VSS, are the block's M7 straps. They run north to
south over the whole block, 0.544 um wide, at a pitch of 5.4 um for each net
(95 straps each), and the chip's grid must join every one of them. Below M7 the
block has its own grid: M6 straps over each slice, the slices' M5 straps, and
M1 and M2 rails along the rows.

The requirements allow 3% static IR drop on each rail. The block takes 2.0% of
it in the top and 1.0% in each slice, since the two drops add. Sign-off read
1.16% in the top and 0.32% in the slice with ideal supplies on the pins (runs
so-t8 and so-s6), 1.18% and 0.33% at 1.0 GHz (runs so-et4 and so-es4), and
1.27% and 0.37% at 1.15 GHz (runs so-gt1 and so-gs1), so at least 1.3% is left
for the chip's grid and bumps. At 870 ps the block draws 634.3 mW on the
testbench's sustained workload (run so-gt1), of which the SRAMs' figures make
up most. These
figures take the SRAMs' power from the requirements' figures (3 mW for each
256x64, 5 mW for each 256x128 and 1 mW for each smaller macro) and are
estimates.

Clock
-----

``clk`` enters on the west edge at the spine and drives one tree, which the
top balances against the slices' own trees. The figures below are the
arrival of ``clk`` at the clock pins, counted from the ``clk`` pin, with
propagated clocks, the SDC's derates and the flow's parasitics, as given by
``make reports`` on the layouts of runs so-s6 and so-t8.

========================================= ======= ======================== ======================== ==========
sinks                                     corner  insertion (min to max)   mean                     skew
========================================= ======= ======================== ======================== ==========
rising-edge flops, whole block            SS      439.0 to 473.8 ps        456.8 ps                 34.8 ps
rising-edge flops, whole block            FF      269.1 to 295.8 ps        280.6 ps                 26.7 ps
all flops, whole block                    SS      439.0 to 485.7 ps        458.6 ps                 46.7 ps
all flops, whole block                    FF      269.1 to 302.7 ps        281.7 ps                 33.6 ps
SRAM clock pins (96)                      SS      445.1 to 468.9 ps        459.6 ps                 23.8 ps
SRAM clock pins (96)                      FF      276.0 to 293.7 ps        285.5 ps                 17.7 ps
========================================= ======= ======================== ======================== ==========

The falling-edge write-data registers of the slices, counted from the falling
edge, are the latest sinks, so the skew over all flops exceeds that of the
rising-edge flops. Within the block the top's own 437 flops see 458.1 to
469.2 ps at SS and the slices' flops 439.0 to 485.7 ps. The eight slice clock
pins are reached 204.3 to 214.6 ps after the ``clk`` pin at SS and 132.1 to
140.5 ps at FF, and each slice adds 237.8 to 267.6 ps at SS (138.4 to 157.4 ps
at FF) from its own pin. The figures rest on the typical-only SRAM views for
their loads and are estimates. The 1.0 GHz revision has the same layout and
the same figures. The 1.15 GHz revision keeps the clock tree, and its figures
lie within 0.2 ps of these.

Reset
-----

``rst_n`` is asynchronous and active low, and is synchronized inside the
block by two register stages. It must be sampled low at one rising edge of
``clk`` at least. Let t be the first edge at which the first stage samples
``rst_n`` low. ``req_ready`` falls on all pipelines after edge t+3, and at
edge t+4 every control register is reset. Requests accepted shortly before
reset are discarded without a response, and the exact window is given in the
interface document (Merino-RLE interface, section Reset).

Let u be the first edge at which the first stage samples ``rst_n`` high.
``req_ready`` rises after edge u+3, and the first request can be accepted at
edge u+4. Its response is presented 22 cycles after acceptance. After reset no
table is live, so every lookup misses until software has written each table
and committed it.

Configuration rate
------------------

Configuration beats enter on pipeline 0. When the last beats of successive
items (table words and commits) are at least R+1 edges apart, where R is the
landing delay of the earlier item, pipeline 0 loses no cycle beyond its write
bubbles. A spacing of 20 edges always meets this rule. Faster traffic is
written correctly, but ``req_ready[0]`` then stays low while an item waits.
The rule and the landing delays are in the interface document (Merino-RLE
interface, section Configuration rate).

Port timing
-----------

Every port is constrained as driven by BUFx4_ASAP7_75t_R and loaded with
10 fF. The budgets are the share of the period that the chip may use outside
the block. They count from the mean arrival of ``clk`` at the block's
registers (about 458 ps after the ``clk`` pin at SS), not from the pin. In the
hand-off SDC this is written as a ``-reference_pin`` on the clock pin of the
register nearest that mean. The minimum delay outside is taken as 0 ps for
every port.

============================== ======= ============ ============ ============ ============
port                           mode    outside      at 1,040 ps  at 1,000 ps  at 870 ps
============================== ======= ============ ============ ============ ============
``req_valid``, ``req_data``    func    42%          436.8 ps     420 ps       365.4 ps
``req_ready``                  func    40%          416 ps       400 ps       348 ps
``rsp_valid``, ``rsp_data``    func    45%          468 ps       450 ps       391.5 ps
``scan_en``, ``scan_in``       func    10%          104 ps       100 ps       87 ps
``scan_out``                   func    10%          104 ps       100 ps       87 ps
============================== ======= ============ ============ ============ ============

In mode ``shift`` the clock runs at 10 ns. The request and response ports keep
their shares (42%, 40% and 45% of 10 ns), ``scan_en`` and ``scan_in`` get 42%
and ``scan_out`` 45%. ``rst_n`` is asynchronous. Its path to the synchronizer is bounded by one
mission period (1,040 ps, 1,000 ps and 870 ps in the ``func`` mode of the three
revisions), without a hold check.

At 1,040 ps the worst port paths inside the block left 102.6 ps (request
input, to the parser's chunk gate), 173.1 ps (``req_ready``) and 159.8 ps
(response) of setup slack, and 79.4, 149.1 and 137.8 ps at 1,000 ps, in flat
timing at SS on the layouts of runs so-s6 and so-t8. On the 1.15 GHz layouts
(runs so-gs1 and so-gt1) they left 23.3, 55.0 and 62.2 ps at 870 ps. ``rsp_valid`` has no back
pressure, so the receiver must take one response per cycle on each pipeline.

Scan
----

The block has 18 scan chains of mux-D flops, from ``scan_in[n]`` to
``scan_out[n]``. They shift at 100 MHz with ``scan_en`` at 1, and ``scan_en``
must be 0 in mission mode. The rising-edge flops are SDFH cells and the
falling-edge write-data registers SDFL cells. Each slice chain starts with a
rising-edge flip-flop. In chain 2p+1 the 192 falling-edge write-data registers
follow it, and each change of edge is a half-cycle step, so that chain shifts
its 1,051 flip-flops in 1,050 cycles. ASAP7's scan flops have only an inverted
output, so a chain of an odd length inverts.

======= ============ ====== ============ ========== ===========
chains  through      flops  falling-edge  polarity   shift cycles
======= ============ ====== ============ ========== ===========
2p      slice p      1,052  0            true       1,052
2p+1    slice p      1,051  192          inverted   1,050
16      top logic    219    0            inverted   219
17      top logic    218    0            true       218
======= ============ ====== ============ ========== ===========

The order of every flop in each chain is in the hand-off folder (one file
for the slice, whose chains repeat in every slice, and one for the top's own
chains). The shift of every chain was simulated on the routed netlists of
every revision (``make own-checks own-checks-eco own-checks-grade``).

Keep-out
--------

The 30 x 30 um keep-out at the block's southwest corner is left for the
chip's thermal and process monitor. The block has no cell, wire, pin or grid
shape in it, and the chip may place the monitor and route to it there.

Revisions
---------

Release 1.1 has three revisions: 962 MHz (1,040 ps) in the base revision,
1.0 GHz (1,000 ps) in the ECO revision and 1.15 GHz (870 ps) in the grade
revision. The ECO revision has the base's layout, netlist and parasitics,
since its rounds changed no cell, and changes only the ``func`` period and
with it the Liberty views and the ``func`` SDC. The grade revision has its own
layouts. Its rounds swapped 81 cells of each slice and 4 of the top to other
thresholds or sizes, with no cell moved and no pin, macro or clock tree
changed, so its LEF pins and outline equal the base's and its GDS, netlist,
SPEF and Liberty views are its own. The setup uncertainty of ``func`` stays at
31.2 ps in every revision.

Release 1.2 adds a patched revision at each of the three periods, in which a
blackhole record wins over a static record of the same length (Merino-RLE
interface, Selection). The responses that change are those of lookups whose
winner under the earlier rule is a static record of the same length as an
eligible blackhole record, which now give outcome drop. No other response and
no timing at the ports changes. The three revisions of release 1.1 stay in
release 1.2 and keep the earlier rule. The patch changes the slice's netlist
and GDS inside the selection logic and keeps its pins, outline and clock tree.
The top's netlist and DEF are those of release 1.1, and each patched revision
has its own top GDS, merged from its patched slice GDS.

Release 1.3 adds spare cells to the layouts of release 1.2 and signs them off
as three spare revisions, with the responses of release 1.2. It then fixes the
drop reason in three metal-only revisions: a drop response carries the winning
blackhole record's attachment field in bits 5:0 (Merino-RLE interface, Drop
reason). Forward and miss responses and the timing at the ports do not change.
The fixed revisions change the slice's M1 to M3 and V1 and V2 alone, and their
tops keep the spare top's netlist and DEF, with a top GDS merged from the fixed
slice GDS. The six revisions of releases 1.1 and 1.2 stay.

Spare cells
-----------

Each slice holds 23 clusters of spare gates and each top 12, with their tie
cells (Merino-RLE specification, Spare cells). A spare's inputs are tied low by
a TIELOx1 and its output is open. The hand-off folder of each revision of
release 1.3 lists every spare in ``spares.txt`` with its instance, cell,
place, and whether the fix uses it. The fix of release 1.3 uses one tie cell of
the slice (``spare_r0c4_tie2``) and no spare gate. There are no spare flops,
because a metal-only fix cannot clock one without a new sink on the frozen
clock tree, so a later fix that needs a register is a base-layer change.

Compact derivative
------------------

The compact derivative of release 1.4 is a hard block of 468.72 x 357.48 um
(167,558 um2), routed on M1 to M7, with the ports, behaviour, clock, reset,
scan and port budgets of the standard block (Merino-RLE specification,
Compact derivative). Its slices are 100.008 x 167.4 um. Only the positions
below differ, as routed in run ct-2.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - ports
     - edge
     - position
   * - ``req_valid[p]``, ``req_ready[p]``, ``rsp_valid[p]`` and pipeline p's
       bits of ``req_data`` and ``rsp_data``, for p = 0 to 3
     - north
     - over slice p, x = 54.4 + 110.16p to 111.2 + 110.16p
   * - the same ports of pipelines 4 to 7
     - south
     - over slice p, x = 54.4 + 110.16(p-4) to 111.2 + 110.16(p-4)
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - y = 169.2 to 187.4, at the spine (``clk`` at y = 178.76 on M4)

Within a pipeline's span the request pins stand at x = 54.4 + 110.16p to
67.1 + 110.16p and the response pins at 105.8 + 110.16p to 111.2 + 110.16p.
The keep-out is the standard block's, 30 x 30 um at the southwest corner.

The supply pins are the M7 straps, 0.544 um wide at a pitch of 5.4 um for
each net as in the standard block, 173 straps in all over the narrower
block. The chip's grid must join every one of them.

The clock figures are the arrival of ``clk`` at the clock pins, counted from
the ``clk`` pin, from ``make compact-reports`` on the layouts of run ct-2
and the compact slice of run fa-5. The 1.0 GHz revision has the same layout and the same
figures.

========================================= ======= ======================== ========== ==========
sinks                                     corner  insertion (min to max)   mean       skew
========================================= ======= ======================== ========== ==========
rising-edge flops, whole block            SS      429.1 to 457.6 ps        443.2 ps   28.5 ps
rising-edge flops, whole block            FF      250.8 to 279.1 ps        263.7 ps   28.3 ps
all flops, whole block                    SS      429.1 to 464.1 ps        444.4 ps   35.0 ps
SRAM clock pins (96)                      SS      430.8 to 456.0 ps        443.1 ps   25.3 ps
SRAM clock pins (96)                      FF      258.8 to 279.7 ps        267.2 ps   21.0 ps
========================================= ======= ======================== ========== ==========

The eight slice clock pins are reached 186.4 to 192.1 ps after the ``clk`` pin
at SS and 113.0 to 124.1 ps at FF. The figures rest on the typical-only SRAM
views and are estimates.

Each compact slice holds 23 spare clusters and the compact top 12, of the
types of release 1.3, placed before the clock tree. The hand-off folders of
the compact revisions list them in ``spares.txt``.

Hand-off views
--------------

``make handoff`` builds one folder for each revision, ``build/handoff/base``,
``build/handoff/eco`` and ``build/handoff/grade``, and reads every view back. Each folder holds, for
``merino_top`` and for ``merino_slice``:

* GDS, with the kit's cells merged and the SRAMs as empty cells
* LEF, with the routing obstructions and the pins, and no antenna data,
  since the kit has no antenna rules
* DEF of the routed layout
* the gate-level netlist of the routed layout
* Liberty timing models at SS, TT and FF, in mode ``func``
* SPEF named for SS, TT and FF, which are copies of one extraction, since the
  kit has one set of extraction rules
* SDC for the modes ``func`` and ``shift``, with every value resolved
* the scan chain order
* ``manifest.txt`` with the sha256 and contents of each file

The read check times each level in each corner and mode in a plain timing
session from the netlist, SPEF and SDC of the folder, and holds each Liberty
model's pins to the netlist's ports and each LEF to its GDS in size and pin
shapes. The SDC names one register clock pin (the ``-reference_pin`` of the
port delays), so it applies with the netlist. A chip-level timing run on the
Liberty models alone must set the port delays from the budgets above.

Estimates
---------

The SRAMs have typical-only timing views, which every timing figure carries
with a 10% derate, and their power comes from the requirements' figures. So
the block's slacks, its Liberty models, the clock figures above, the IR drop
and the power are estimates. The SRAMs are empty cells in the GDS, so their
layout is not checked by the block's DRC and LVS.
