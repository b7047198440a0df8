Merino-RLE specification
========================

Merino-RLE is the route lookup cluster of the DPU's transit gateway. Eight
packet pipelines each own a slice, and every slice holds a full copy of the
route tables. The top parses in-band configuration on pipeline 0 and writes
every table word into all eight slices in the same cycle. The port-level
behaviour is given in the interface document (Merino-RLE interface). This
document gives the structure that implements it.

Levels
------

===== ============== ===================== =========== ============================ ==========================
level module         instances             layers      planned size                 requirements' estimate
===== ============== ===================== =========== ============================ ==========================
slice merino_slice   u_slice0 to u_slice7  M1 to M5    7,000 cells, 12 SRAMs        20,000 cells, 12 SRAMs
top   merino_top     1                     M1 to M7    1,100 own cells              11,000 own cells
===== ============== ===================== =========== ============================ ==========================

The planned sizes count synthesized cells. The requirements' estimates put the
block at about 171,000 cells as placed. Trial synthesis gave about 6,800 cells
a slice with ``CANDIDATES`` at 7, the top of its range, and 1,100 at the top,
so the block holds about 64,000 cells as placed (about 7,600 a slice and 2,800
at the top, taps and end caps aside) and 96 SRAMs. Clock trees and hold
repair add to that, and the routed block holds 77,622 cells (9,322 a slice and
3,046 at the top, taps, end caps and fill aside, runs so-s6 and so-t8). The estimates assumed more
pipeline state than the tables need, about 3,400 flops a slice against the
2,103 placed, and no logic is added to reach a size. The trials are in the
size record (Slice size and candidate count). The sign-off limits take twice the
planned size (14,000 cells a slice and 2,400 at the top), and the synthesized
netlist may reach 1.5 times that.

There is one clock, ``clk``. Mode ``func`` runs it at 1,040 ps (962 MHz) and
mode ``shift`` at 10 ns with ``scan_en`` held at 1.

Tables and formats
------------------

The formats of the request, the response, the configuration beat and the
table words are given in the interface document (Merino-RLE interface, sections
Request word, Response word, Tables and Configuration beats). They are not
repeated here. Each slice holds twelve macros.

=============== ================ ========= ============ ==============
table           macro            per slice words x bits size (um)
=============== ================ ========= ============ ==============
association map fakeram7_64x21   1         64 x 21      5.51 x 11.2
propagation map fakeram7_128x64  1         128 x 64     16.72 x 21.6
node memory     fakeram_256x64   8         256 x 64     16.72 x 42.0
result memory   fakeram_256x128  2         256 x 128    16.72 x 84.0
=============== ================ ========= ============ ==============

Each macro is instantiated through a wrapper, and the wrapper's simulation model
is written by the project. The kit ships only an empty stub for
fakeram7_128x64, and its other models OR a written word into the old contents
and clear the whole array when an enabled access has an unknown address. The
pipeline avoids such an access (see Slice pipeline).

A result entry holds ``CANDIDATES`` records of 17 bits, and the parameter
``CANDIDATES`` is 7. The accepted range is 4 to 7, and 7 is also the most that
fit one 128-bit word (7 x 17 = 119 bits). Because each record adds a 64-to-1 eligibility
multiplexer, 18 register bits at edge 20 and one input to the compare, the
count moves the slice's size more than any other parameter. It is fixed after
the first synthesis, at the value that comes nearest the requirements' estimate
of 20,000 cells a slice. The cell counts that decided it are in the run records.

Slice ports
-----------

=============== ========= ===== ==============================================
port            direction width use
=============== ========= ===== ==============================================
clk             in        1     clock
rst_n           in        1     synchronous reset from the top, active low
req_valid       in        1     request valid
req_ready       out       1     request ready, from a register
req_data        in        56    request word
rsp_valid       out       1     response valid, from a register
rsp_data        out       24    response word, from a register
cfg_bubble      in        1     drop ``req_ready`` for the next cycle
cfg_write       in        1     payload valid on ``cfg_target``, ``cfg_addr``, ``cfg_data``
cfg_target      in        4     0 to 7 node level, 8 association, 9 propagation, 10 result, 15 commit
cfg_addr        in        9     word address, or {epoch, table} in bits 7:0 for a commit
cfg_data        in        128   write data
scan_en         in        1     scan shift enable
scan_in         in        2     chain inputs
scan_out        out       2     chain outputs, tied low until the chains are stitched
=============== ========= ===== ==============================================

Every input is registered at the slice edge. ``req_ready`` is the register
``rst_n & !cfg_bubble`` sampled at each edge, so it falls one edge before the
slice's own reset register takes effect.

Configuration bus timing
~~~~~~~~~~~~~~~~~~~~~~~~

A payload that the slice samples at edge E with ``cfg_write`` high reaches the
target macro's write port at edge E+1. A commit sampled at edge E sets the
epoch and live bits of its table at edge E+1. A bubble sampled at edge E holds
``req_ready`` low between edges E and E+1, so the slot of edge E+1 is empty.

The top puts a word's bubble on the bus at edge S and its payload at edge S+R,
where R is the target's landing delay. The slice samples the bubble at S+1, the
bubble slot is S+2, and the payload is written at S+R+2, the edge at which the
bubble slot passes that macro's read stage. A macro therefore never sees a read
and a write in the same cycle. A commit put on the bus at S is seen by lookups
accepted at S+1 and later.

Slice pipeline
--------------

The pipeline never stalls. An empty slot flows down it with its valid bit low.
A macro is enabled only for a write, or for a valid slot whose walk still goes
on, so an unknown address never reaches an enabled macro. A macro's output is
used only in the cycle after its read.

===================== ===================================================================
edge after acceptance step
===================== ===================================================================
0                     request registered
1                     association map read
2                     association word registered, root index {table, epoch[table]} and live bit
3 + 2k, k = 0 to 7    level k node read
4 + 2k                level k node registered with its external popcount and internal match
19                    result memory and propagation map read
20                    candidates and their eligibility registered
21                    winner registered
22                    response registered at the slice output
===================== ===================================================================

Latency is 22 cycles, two under the specification's limit of 24. Landing
delays (edge of the read stage after acceptance) are 1 for the association map,
3+2k for node level k, and 19 for the propagation map and the result memory.

A slot carries its valid bit, tag, destination, route table, origin order,
match index with its match bit, and a miss bit. The miss bit is set at edge 2
when the opcode is not a lookup, the association word is not valid or the
table is not live. A slot with the miss bit set keeps its valid bit and gets
its response, but enables no further macro.

Write data is registered on the falling edge of ``clk`` in each logic channel,
beside the macros it feeds, from the rising-edge register at the slice edge.
It holds for half a cycle after the writing edge, so the write data pins need no
hold buffers.

Each slice has an epoch bit and a live bit for each of the 128 tables. Reset
clears both.

Trie walk
~~~~~~~~~

The root is formed in the cycle that ends at edge 2. The route table field of
the association word selects the table's epoch and live bits through a 128-to-1
multiplexer, and {table, epoch} is registered as the level 0 address. In the
next cycle it passes the address multiplexer of the level 0 macro.

Level k is read at edge 3+2k and hands level k+1 its address at edge 5+2k. A
level hop thus takes two cycles, the most that the specification allows.

====== ============== ============================================= ==========================================
cycle  edges          logic                                         registered at the end
====== ============== ============================================= ==========================================
first  3+2k to 4+2k   node read, stride value s from the            walk-on bit, external count, child base,
                      destination, external bit s and the popcount  match bit, internal count, result base,
                      of the external bits below s, internal match  and the origin order at level 0
                      (largest l) and the popcount of the internal
                      bits below it
second 4+2k to 5+2k   child base plus external count (modulo 256),  level k+1 read, match index and match bit
                      result base plus internal count (modulo
                      512), 2:1 address multiplexer and enable of
                      level k+1
====== ============== ============================================= ==========================================

The external count has 4 bits. The internal count has 4 bits at levels 0 to 6
and 5 bits at level 7. A new match index replaces the one carried from a
shallower level only when the node has an internal match. The enable of level
k+1 is the write enable of that macro, or the slot's valid bit with the walk-on
bit set and the miss bit clear. The address multiplexer's select is the
registered write select of the macro.

The first cycle is the longer. Level 7 has no external bitmap, but its internal
bitmap has 31 bits, and its masked popcount is the longest path of the walk. The
second cycle of level 7 forms the result index and drives the address pins of
both result memories. For a valid slot with a match and no miss, bit 8 of the
index enables one of them, and the propagation map is enabled with it.

A walk that ends before level 7 still passes the remaining level stages with
their macros disabled, and the response keeps its fixed latency.

Selection
~~~~~~~~~

========== ============================================================= ==========================================
edges      logic                                                         registered at the end
========== ============================================================= ==========================================
19         result memory read by the match index, propagation map read   read data held at the macro outputs
           by the route table
19 to 20   result word chosen by index bit 8, seven 64-to-1 multiplexers seven records and their eligible bits
           on the propagation word, valid and kind decode
20 to 21   key of each eligible record (length, static or blackhole,     winner's kind and attachment, and a bit
           blackhole, inverted rank of its origin class), seven-way      that any record was eligible
           compare
21 to 22   outcome from the winner, the miss bit and the match bit       response word
========== ============================================================= ==========================================

The key has 10 bits: the 6-bit length, one bit that is set for static and
blackhole records, one bit that is set for blackhole records only, and 3 minus
the rank of the record's origin class in the slot's origin order. The larger
key wins, and an eligible record always wins over one that is not. The compare
keeps the lower record number when two keys are equal, which gives the last
rule of the selection order. A record of kind 3 has neither the static nor
the blackhole bit set. The blackhole bit is already registered at edge 20 for
the outcome, so the key adds no register.

The revisions of release 1.1 have a 9-bit key without the blackhole bit, in
which static and blackhole records of one length tie and the origin order
decides between them. The patched revisions (see Revisions) differ from them
in the key alone.

Top
---

The top splits pipeline 0 at its port. Beats go to the parser and lookups to
slice 0. ``req_ready[0]`` is slice 0's ready, gated by the configuration queue's
guard. The parser gathers chunks into the staging word. The write scheduler
starts one item at a time, as the interface document gives, and drives the
``cfg_*`` bus from registers to all eight slices.

The write scheduler has one running item and a queue of items that have not
started. For a word it puts the bubble on the bus at the item's start edge
S and the payload at S+R, and a commit goes on the bus at S. The next item
cannot start before S+R+1, and the bus therefore carries at most one payload or
commit in a cycle. The depth of the queue and the guard on ``req_ready[0]`` are
given in the interface document (Merino-RLE interface, section Configuration
rate). The queue cannot overflow, because the guard refuses every beat while
an item waits.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Each pipeline accepts one request per cycle, less one cycle for each table word
written. Pipeline 0 also carries the configuration beats. The testbench's
sustained workload reports two figures:

* ``lookup_slots_pct``, the accepted requests on all pipelines plus eight for
  each memory word written (commits not counted), as a percentage of eight
  times the cycles of the measured window
* ``latency_cycles``, the largest number of cycles from the edge that accepts a
  lookup to the edge that presents its response

With configuration traffic inside the rate of the interface document,
``lookup_slots_pct`` is 100 and ``latency_cycles`` is 22.

Floorplan
---------

Slice floorplan
~~~~~~~~~~~~~~~

.. image:: images/slice_placed.png
   :width: 240
   :alt: placed slice, four SRAM columns facing two logic channels

The picture is the placed slice of run so-s6 (111.3 x 167.4 um), drawn by
``make pictures``.

The slice is placed R0 in the north row of the top, with its outer edge to the
north, and MX in the south row. Directions here are for R0. Four macro columns
run from the outer edge towards the inner edge and face two logic channels.
Each macro has its signal pins on one long side, with the address, enable and
clock pins at its end toward the outer edge and the read data toward the inner
edge. The columns are oriented so that all macro pins face a channel.

====== ================== =========== ================================================ ==========
column position           orientation macros, from the outer edge                      height (um)
====== ================== =========== ================================================ ==========
A      west slice edge    MY          levels 0, 2 and 4                                126.0
B      inner, west        R0          association map, levels 1, 3 and 5               137.2
C      inner, east        MY          propagation map, result memory 0, level 6        147.6
D      east slice edge    R0          result memory 1, level 7                         126.0
====== ================== =========== ================================================ ==========

Stacked macros stand two M4 tracks apart, because the SRAM pins lie 48 nm from
the macro edge and the wide-metal spacing to the next macro's obstruction is
72 nm.

Channel 1, between columns A and B, is the request side. The walk goes down it
from the outer edge, alternating across the channel from level 0 in A and the
association map in B to level 5 in B, so each level's read data come out near
the next level's address pins. A corridor along the inner edge, under the
columns, joins channel 1 to channel 2 and holds the edge registers of the
``cfg_*`` bus. Columns B and C stand back to back, and channel 2, between C and
D, leads the walk back to the outer edge. Levels 6 and 7 stand next to the
corridor and the result memories and the propagation map at the outer end,
beside the selection logic and the response registers. During global
placement each channel's modules are held to their own side of the columns,
and the level 5 registers that level 6 reads are held in the corridor, because
the only way across the inner columns is the corridor.

The hop from level 5 to level 6 through the corridor, and the hop from level 7
to the address pins of the result memories, carry the longest wires of the
walk, about 100 to 150 um. The node registers of levels 5 and 7 are placed
beside their macros, so that these wires fall in the second cycle of the hop,
the shorter one.

================================ ============================================= =====
slice edge                       pins                                          count
================================ ============================================= =====
outer edge, over channel 1       ``req_valid``, ``req_ready``, ``req_data``    58
outer edge, over channel 2       ``rsp_valid``, ``rsp_data``                   25
inner edge, at the corridor      ``cfg_*``, ``clk``, ``rst_n``, scan ports     150
================================ ============================================= =====

The outline is derived from the synthesized cell area. The height is the
tallest column, C, of 21.6 + 84 + 42 = 147.6 um plus the gaps between its
macros, over a corridor of 19.5 um. The core area is the synthesized cell
area and the macro area over the starting utilization of 53%, and the width
follows from it. The macros cover 8 x 16.72 x 42.0 + 2 x 16.72 x 84.0 +
16.72 x 21.6 + 5.51 x 11.2 = 8,850 um2. The plan's estimate of 3,300 um2 of
cells gave a first outline of about 137 x 167 um. The synthesized slice has
1,027.5 um2 of cells, so the core is (8,850 + 1,027.5) / 0.53 = 18,636 um2 and
the outline is 111.3 x 167.4 um, with two channels of about 22 um (runs
place-6 and the routed slice, see the run records). No cell row stands along
the north and south edges, so that the rails and their via stacks stay inside
the die. The rows cover 111.348 x 166.86 um, on which the synthesized cells
and macros start at 53.2%. The sign-off limits hold the slice's die area to
18,450 to 18,825 um2, the outline at 53% as derived here, and it is
18,639.7 um2 (run so-s6).

Top floorplan
~~~~~~~~~~~~~

The top is a rectangle, derived in the floorplan script from the slice's
abstract (111.348 x 167.400 um). Coordinates are from its southwest corner, and
the figures are those of the routed top (see the run records).

============================================ ================= =================
region                                       x (um)            y (um)
============================================ ================= =================
monitor keep-out                             0 to 30           0 to 30
west strip (top logic)                       0 to 34.13        30 to 351.27
south port strip                             34.13 to 509.65   0 to 6.21
south row, slices 4 to 7 (MX)                34.13 to 509.65   6.21 to 173.61
spine                                        34.13 to 509.65   173.61 to 183.87
north row, slices 0 to 3 (R0)                34.13 to 509.65   183.87 to 351.27
north port strip                             34.13 to 509.65   351.27 to 357.48
============================================ ================= =================

Slice p and slice p+4 stand at x = 34.128 + 121.392p. The width is
34.128 + 4 x 111.348 + 3 x 10.044 + 4.428 = 514.08 um, from the west strip,
four slices, three channels of 10.044 um and an east margin of 4.428 um. The
height is 6.21 + 2 x 167.4 + 10.26 + 6.21 = 357.48 um, from two rows, the
10.26 um spine and two 6.21 um strips for the port buffers. The die is
183,773 um2, under the sign-off limits' goal of 184,000 um2 for this
rectangle (run so-t8). Channels and the spine are held under the specification's limit
of 12 um, and the slices stand on a 0.432 um grid so that their pins fall on
the top's M5 tracks. The plan's first outline of 616 x 356 um assumed a
137 um slice.

The west strip holds the pipeline 0 split, the parser, the write scheduler and
the reset synchronizer, next to slice 0. The 30 x 30 um keep-out of the chip's
thermal and process monitor lies at the south end of the strip and carries no
cell, wire or grid shape. Both rows start east of it, at x = 34 um, and the
ports of pipelines 4 and 5 stay on the south edge beside their slices.

================================================ ====== =======================================
pins                                             edge   position
================================================ ====== =======================================
pipeline p = 0 to 3 (request, ready, response)   north  over slice p, request over its channel 1
                                                        and response over its channel 2
pipeline p = 4 to 7                              south  over slice p, in the same way
``clk``, ``rst_n``, ``scan_en``, scan chains     west   at the spine, y = 169 to 188 um
================================================ ====== =======================================

Each pipeline has 83 signal pins over its 111.3 um slice, each standing over
the slice pin that it feeds. The supply pins are
the top's M7 straps (see Power). The ``cfg_*`` bus, reset and scan reach the
slices along the spine, where the inner edges of both rows face each other.
The slice's LEF closes M1 to M5 over the whole slice but round its pins, so
the top reaches a slice pin from outside its edge and crosses the slices on
M6 and M7 alone.

Clocking
--------

``clk`` enters on the west edge. Mode ``func`` runs it at 1,040 ps in the base
revision, 1,000 ps in the 1.0 GHz revision and 870 ps in the 1.15 GHz
revision, with ``scan_en`` at 0. Mode ``shift`` runs
it at 10 ns with ``scan_en`` at 1. Setup uncertainty is 31.2 ps in ``func``,
3% of the base period, in every revision (see Revisions), and hold uncertainty
is 8 ps.

Each slice has a clock tree built in the slice's database from its ``clk`` pin.
The SRAM clock pins are sinks of the register tree, not of a separate macro
tree. A macro and the registers around it then share one tree and its skew. The
top's tree drives the eight slice clock pins and the top's registers. It is
balanced against the slice insertion delay given by the slice's timing views,
so a register in the west strip and a register inside a slice see about the
same latency.

Clock gates are ICGx1 cells behind a wrapper, with their test enable on
``scan_en``. Each group of pipeline registers is gated by the valid bit of the
slot that it loads, and the valid bits themselves are not gated. The epoch and
live registers are gated by a commit, and the staging word by a write-chunk
beat. The enable of a gate in front of reset registers is given under Reset.

The write-data registers of the channels are the only falling-edge registers.
The path from the slice edge register to them and the path from them to the
macros' write-data pins are half-cycle paths of 520 ps (500 ps and 435 ps in
the later revisions), timed as ordinary paths without exceptions.

Reset
-----

``rst_n`` passes a two-stage synchronizer (behind a wrapper) and one
distribution register, which drives every slice's ``rst_n``. The top's control
logic is reset by a second register after the distribution register, so it
enters reset at the same edge as the slices. Let t be the first edge at which
the first synchronizer stage samples ``rst_n`` low.

===== ================================================================ ================================
edge  register that samples the reset                                  result
===== ================================================================ ================================
t     first synchronizer stage
t+1   second synchronizer stage
t+2   distribution register                                            slice ``rst_n`` pins low
t+3   ``req_ready`` registers, and the reset registers of the slices   ``req_ready`` low on all
      and of the top                                                   pipelines
t+4   control registers                                                control state reset
===== ================================================================ ================================

``req_ready`` is thus low one edge before the logic behind it enters reset,
and no transfer completes at the edge at which reset takes effect. Release runs
through the same stages, and a request can be accepted at u+4, where u is the
first edge at which the first stage samples ``rst_n`` high. The requests and
items that reset discards are given in the interface document (Merino-RLE
interface, section Reset).

Only control state is reset: the slot valid bits, the parser and the write
scheduler with its queue, and the epoch and live bits. All registers use
synchronous reset, because no ASAP7 scan flop has an asynchronous one. A clock
gate in front of reset registers has the reset in its enable, because their
functional enable is low during reset and the reset would not reach them
otherwise.

Power
-----

===== ============================================= ============================
level grid                                          supply pins
===== ============================================= ============================
slice M1 and M2 rails along the rows, M5 straps     M5 straps
top   M6 and M7 straps, joined to the slice M5      M7 straps
===== ============================================= ============================

The slice's M5 straps cross the SRAMs' M4 supply stripes and join them. The
top's M7 straps are the feed of the whole block. The static IR drop limit of
3% per rail is shared out as 1.0% inside the slice and 2.0% in the top, because
the drops of the two levels add.

For the IR analysis the SRAMs draw 3 mW for each 256x64, 5 mW for each 256x128
and 1 mW for each smaller macro. A slice's SRAMs then draw 8 x 3 + 2 x 5 + 2 x 1
= 36 mW, and those of the eight slices 288 mW. The cells' power comes from the
activity of the testbench's sustained workload.

Test
----

Scan uses mux-D flops, SDFH for rising-edge registers and SDFL for the
falling-edge write-data registers. The top has 18 chains.

=========== ============= ==========================
chains      through       length
=========== ============= ==========================
2p, 2p+1    slice p       1,052 and 1,051 flops
16, 17      top logic     219 and 218 flops
=========== ============= ==========================

Each slice chain starts with a rising-edge flip-flop. In chain 2p+1 the 192
falling-edge write-data registers follow it, and each change of edge is a
half-cycle step, so that chain shifts its 1,051 flip-flops in 1,050 cycles. No
chain ends on the first stage of the reset synchronizer. Shift runs at 100 MHz,
and loading a slice chain takes 1,052 cycles, about 10.5 us. The chain lengths are those of
the routed layouts, and the integration notes give their polarity. ``scan_en`` is held constant by case analysis in
both modes and is not timed as a signal. Its port buffer and fanout tree are
therefore inserted explicitly.

Timing budget
-------------

The SRAM views are typical only, so they carry a 10% derate. All figures in
this section rest on those views and are estimates made before synthesis.
Measured values follow the estimates below.

================================= ========= =========
quantity                          typical   derated
================================= ========= =========
SRAM clock to output              218 ps    240 ps
SRAM setup                        50 ps     55 ps
SRAM hold                         50 ps     55 ps
================================= ========= =========

At 1,040 ps the setup uncertainty is 31.2 ps. Data must then reach a register
by 1,008.8 ps less the register's setup, and an SRAM input by 1,040 - 31.2 - 55
= 953.8 ps. At 1,000 ps the same figures are 968.8 ps and 913.8 ps, and at
870 ps 838.8 ps and 783.8 ps. Paths are
timed with 5% OCV. The path estimates below are arrival times from the
launching edge.

=============================================== ============ ========================================
path                                            estimate     note
=============================================== ============ ========================================
level hop, first cycle, levels 0 to 6           510 ps       240 ps of SRAM output, 16-bit popcount
level hop, first cycle, level 7                 660 ps       31-bit internal popcount
level hop, second cycle                         490 ps       with about 100 ps of hold delay at the
                                                             next macro's address pins
root index with its 128-to-1 epoch multiplexer  600 ps       association map output to a register
selection, first cycle                          530 ps       result word to the eligibility registers
=============================================== ============ ========================================

Each path leaves room at 1,000 ps for the ECO revision. The longest, the level 7
first cycle, has about 968.8 - 660 = 308.8 ps less the register's setup.

The measured paths below are the worst of each group at SS, from ``make
reports`` on the routed layouts of runs so-s6 and so-t8 (the 1.0 GHz
revision's layouts of runs so-es4 and so-et4 are the same). The delay counts
from the launching clock pin, or from the port, and includes the SRAM's
derated clock to output. The last column is the slack on the 1.15 GHz
revision's own layouts (runs so-gs1 and so-gt1), whose rounds shortened the
groups that missed at 870 ps. Timing uses the flow's own extraction, which
gave the slice 7.4 ps less setup slack than sign-off's. The port paths and
the ``cfg_*`` bus are timed flat. The figures rest on the typical-only SRAM
views and are estimates.

=============================================== ======== ======== ========== ========== ==========
path                                            estimate measured slack at   slack at   slack at
                                                                  1,040 ps   1,000 ps   870 ps
=============================================== ======== ======== ========== ========== ==========
level hop, first cycle, levels 0 to 6 (level 5) 510 ps   801.2 ps +136.3 ps  +96.3 ps   +11.7 ps
level hop, first cycle, level 7                 660 ps   830.1 ps +143.2 ps  +103.2 ps  +11.2 ps
level hop, second cycle (level 4 to 5)          490 ps   756.0 ps +181.6 ps  +141.6 ps  +11.5 ps
root index with its epoch multiplexer           600 ps   754.8 ps +200.3 ps  +160.3 ps  +30.3 ps
selection, first cycle                          530 ps   809.4 ps +150.1 ps  +110.1 ps  +3.1 ps
write data, falling-edge register to SRAM       \-       299.5 ps +90.3 ps   +70.3 ps   +20.6 ps
write data to SRAM, flat                        \-       299.5 ps +75.0 ps   +55.0 ps   +5.3 ps
write data, edge register to falling-edge       \-       172.9 ps +264.4 ps  +244.4 ps  +179.4 ps
``cfg_*`` bus, spine register to slice register \-       750.6 ps +171.5 ps  +131.5 ps  +5.2 ps
request input (to the parser's chunk gate)      \-       269.5 ps +102.6 ps  +79.4 ps   +23.3 ps
request input, to the slice edge register       \-       185.5 ps +181.2 ps  +158.0 ps  +81.4 ps
``req_ready`` output                            \-       386.0 ps +173.1 ps  +149.1 ps  +55.0 ps
response output                                 \-       322.3 ps +159.8 ps  +137.8 ps  +62.2 ps
=============================================== ======== ======== ========== ========== ==========

The SRAM paths are 150 to 290 ps longer than their estimates. About 160 ps
of the second cycle is the hold buffering in front of the next macro's
address pins. Level 5 has the least slack of the level
hops, since its capturing registers are clocked about 50 ps before its SRAM.
The half-cycle write-data path to the SRAMs has the least slack of the slice,
and the request input to the parser's chunk gates the least of the top. The
port paths count from the port, so their delay excludes the budget outside.

At 870 ps the release 1.0 layouts missed in the first cycle of levels 1, 2,
3, 5 and 7 (by up to 33.7 ps), in the selection's first cycle (19.9 ps) and,
flat only, in the half-cycle write data (10.0 ps). Cells carry over 98% of
those paths, so the 1.15 GHz rounds swapped their cells from RVT to LVT rather
than resize wires' drivers. The selection's first cycle then has the least
slack of the slice, and the ``cfg_*`` bus the least across the slice edge.
The record of the rounds gives the groups before and after.

Port paths go straight to or from registers. The request input is registered
at the slice edge, and on pipeline 0 also at the split. ``req_ready`` and the
response leave from registers, and the guard of pipeline 0 adds one gate to
``req_ready[0]``. The launching register's clock insertion delay counts against
the output budgets.

========================= ============= ============= ============= =============
port                      outside       inside at     inside at     inside at
                                        1,040 ps      1,000 ps      870 ps
========================= ============= ============= ============= =============
request input             42% of period 572 ps        548.8 ps      473.4 ps
``req_ready`` output      40% of period 592.8 ps      568.8 ps      490.8 ps
response output           45% of period 540.8 ps      518.8 ps      447.3 ps
========================= ============= ============= ============= =============

The inside figures are the rest of the period less the setup uncertainty. The
``cfg_*`` bus has one cycle from the spine register in the west strip to the
slice edge register, over a buffered route of up to about 600 um.

Hold at the SRAM inputs is the main cost in cells. Each input needs about
55 + 8 = 63 ps beyond its launch at FF, which is four or five BUFx2 cells. The
falling-edge launch spares the 853 write-data pins of a slice (3,400 to 4,250
buffers). The 117 address and enable pins (10 on each 256-word macro, 9 on the
propagation map and 8 on the association map) need about 470 to 590 buffers.
The routed slice holds 1,428 hold buffers among its 9,322 cells (taps and fill
aside), and the top 217 among its 3,046. The count is an estimate, since it
rests on the typical-only SRAM views.

Slice timing views for the top are written one corner a session, from an SDC
without ``set_driving_cell``, and 5 ps of hold margin is kept inside the slice
for flat timing across the hierarchy.

Vt use
------

Cells are LVT, with RVT where slack allows. SLVT cells are at most 24% of the
cells of each level in the base revision and 28% in the later revisions. The routed
slice has 8 SLVT cells of 9,322 (0.1%) and the top none of 3,046, so the
limits leave about 2,200 and 730 cells of room. The ECO's change limit of 3%
of the instances (280 in a slice and 91 at the top) is far smaller, and binds
first. The 1.15 GHz rounds swapped cells from RVT to LVT, and the slice then
has 11 SLVT cells (0.1%) and the top still none.

Revisions
---------

========== ========= ======== =================== =================================================
revision   clock     period   setup uncertainty   how it is reached
========== ========= ======== =================== =================================================
base       962 MHz   1,040 ps 31.2 ps             the full flow from RTL to GDS
ECO        1.0 GHz   1,000 ps 31.2 ps             timing ECO rounds on the routed base databases
grade      1.15 GHz  870 ps   31.2 ps             timing ECO rounds on the routed base databases
========== ========= ======== =================== =================================================

The configurations of the two later revisions are ``merino_slice-eco`` and
``merino_top-eco``, and ``merino_slice-grade`` and ``merino_top-grade``. Each
states its period as a goal. The port budgets of every revision are the same
shares of its own period.

The constraints apply a setup uncertainty of 31.2 ps in every revision. At
1,000 ps, 3% of the period would be 30 ps, but the sign-off limits hold the
setup uncertainty of ``clk`` in ``func`` at 31.2 ps at least, whatever the
period, so the later revisions' constraints keep the larger figure.

All three revisions ship. Each later revision works on the routed slice and
top databases of the base revision by sizing, Vt swaps and buffer insertion
only. Function, floorplan, macros, pins and the clock tree stay frozen. At
most 3% of each level's instances are changed or added, which is 280 in a
slice and 91 in the top as counted by the ECO round on the routed databases,
and no other instance is moved. There are at most three rounds. Each round's
WNS, TNS, hold and count of changed instances are recorded in the run records
(The 1.0 GHz revision, and The 1.15 GHz revision). The 1.0 GHz rounds changed
no cell. The 1.15 GHz rounds changed 81 cells of the slice and 4 of the top,
and the slice rounds time the half-cycle paths with 20 ps more uncertainty,
which flat timing loses in the top's tree.

Patched revisions
~~~~~~~~~~~~~~~~~

Release 1.2 changes selection rule 2 (see Selection) in three patched
revisions, and keeps the three revisions of release 1.1, which still sign off
with the earlier rule. The design file of each configuration tells the
testbench which rule applies.

================= ======== ================================================================ ===================================
revision          period   configurations                                                   patched slice layout
================= ======== ================================================================ ===================================
patched base      1,040 ps ``merino_slice-blackhole``, ``merino_top-blackhole``             base revision of release 1.1
patched 1.0 GHz   1,000 ps ``merino_slice-blackhole-eco``, ``merino_top-blackhole-eco``     base revision of release 1.1
patched 1.15 GHz  870 ps   ``merino_slice-blackhole-grade``, ``merino_top-blackhole-grade`` 1.15 GHz revision of release 1.1
================= ======== ================================================================ ===================================

The change is made as a functional ECO, because the RTL is frozen. A
gate-level patch of the seven-way compare between the candidate and winner
registers (edges 20 to 21) is made in the routed slice layout of release 1.1,
and keeps its pins, outline, placement and clock tree. The RTL change is the
patch ``eco/rule2.patch``, which make applies to a copy of
``rtl/merino_select.v`` under ``build/rtl/1.2``, and ``rtl/`` stays the RTL of
release 1.1. The top's netlist and
DEF do not change. Each patched revision merges its own top GDS from its
patched slice GDS.

Where a patched layout misses its period, its timing is repaired under the
rules of the timing ECO: sizing, Vt swaps and buffers only. A revision has at
most three rounds, its earlier rounds included, so the patched 1.15 GHz
revision has one round left after the two of release 1.1. The timing changes
of all rounds stay within 3% of each level's instances, counted against
release 1.0 (280 in a slice and 91 at the top). SLVT cells stay within 24%
of each level in the patched base revision and 28% in the other two.

The patch adds 98 cells (84 MAJx2, 7 INVx4 and 7 BUFx4), removes none and
reconnects 136 pins, the same in the base slice layout (run pb-1) and in the
1.15 GHz one (run pg-1). It forces the rank inputs of each pair's compare
where the pair's blackhole bits differ. The patched base and 1.0 GHz
revisions needed no round. The patched 1.15 GHz slice needed its third and
last round, which resized 21 cells, so that 102 of its 9,334 instances have
changed since release 1.0. The tops needed none. The run record (The
selection rule 2 patch) gives the figures of each stage.

Spare cells
~~~~~~~~~~~

Once the base layers are made, a late fix may change metal and via layers only,
with the cells that are already there. Release 1.3 therefore adds spare cells to
the routed layouts of release 1.2 (the patched base slice, which serves 1,040
and 1,000 ps, the patched 1.15 GHz slice, and the base and 1.15 GHz tops) and
signs those layouts off as revisions of their own.

A cluster holds a spread of small RVT gates that a fix can build most logic
from, and the TIELOx1 cells that hold their inputs low. RVT matches most of the
logic, and a fix that needs speed can take the BUFx4.

=========== =================================================== ========== ===========
cluster     gates                                               tie cells  inputs tied
=========== =================================================== ========== ===========
full        INVx2, BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1,    3          17
            XOR2xp5, MAJx2
port        INVx2, BUFx4, NAND2x1, NOR2x1                       1          6
=========== =================================================== ========== ===========

A tie cell drives at most six inputs, all in its own row within 3.6 um.
Neither Liberty nor the constraints limit a tie cell's fanout or load, so that
is the project's own limit. Outputs are left open.

=========== ========================= ======= ========== ============ ==============
level       clusters                  gates   tie cells  logic cells  gates / logic
=========== ========================= ======= ========== ============ ==============
slice       23 full                   184     69         9,420        2.0%
top         4 full, 8 port            64      20         3,046        2.1%
=========== ========================= ======= ========== ============ ==============

In the slice the clusters stand on a regular grid of 6 x 8 points over the core
(a pitch of 18.56 x 20.93 um), less the 25 points that fall on a macro. Each
cluster takes the free run of fill nearest its point. The channels get one
cluster every 20.9 um down their middle, and the ends of the macro columns get
the points that fall on them. No logic cell is more than 25.1 um (Manhattan)
from its nearest cluster (run sp-1).

In the top the clusters stand in the west strip (four, 80 um apart) and in the
port strips (one over each slice on each edge). None stands in the spine or the
channels. These carry the 1.15 GHz revision's worst path, ``cfg_*`` through the
spine buffers, at +2.6 ps, and a tie net there would load its wires. A fix in
the spine takes a spare from the west strip.

There are no spare flops. A flop with its clock pin tied has an unclocked
register, which the sign-off check of constraints refuses. On a leaf of the
clock tree it is a new sink, which the frozen clock tree refuses, and it loads
the 870 ps tree. Off the tree, no metal-only fix can clock it. A fix that needs
a register must therefore be a base-layer change.

Spares are added by a scripted stage on the routed databases, into free sites
only. Fill and decaps give way only under a cluster, and the gaps left at its
ends are filled again. No other cell moves. Only the tie nets are routed, in a
session in which every other net is held as special wiring, and the stage fails
unless the nets whose wiring changed are exactly its tie nets. Spares and their
tie nets are marked do-not-touch, so no repair uses them, and a fix that uses
them is scripted by hand.

The ECO's limits of 3% of the instances and three rounds govern timing rounds
(sizing, Vt swaps and buffers on paths). The spare stage changes no cell on a
path and holds every other net, so it is no timing round. Counted against
release 1.0, the slice has gained 98 cells from the selection patch and 253 from
the spares, and the 1.15 GHz slice's rounds changed 102. The top has gained 84
spare cells and its rounds changed 4.

Metal-only revisions
~~~~~~~~~~~~~~~~~~~~

The first metal-only change, the drop reason (see the interface's Drop reason),
is made on the spare layouts. The RTL change is ``eco/drop_reason.patch``,
applied after ``eco/rule2.patch`` to the copy under ``build/rtl/1.3``. A
metal-only fix adds, removes, moves and resizes no cell, fill included. It
rewires existing pins and uses spares where rewiring alone cannot make it, and
its repair, if any, may only rewire and use spare buffers.

Each response bit 5:0 is NOR(~attachment, drop | ~found), and the OR is shared
by the six bits. Moving the six NORs to the found register's inverted output
gives the new function by rewiring alone, but it loads that register with six
more pins and a wire of 94 um, and the 1.15 GHz slice then missed by 2.2 ps
(+3.0 ps before). The fix instead ties the OR's drop input low through the
nearest spare tie cell with a load to spare, 11.3 um away. One pin is
rewired, one tie cell is used, and no timed net changes. The two changed nets
are routed on M2 and M3 with every other net held.

================ ======== ============================================================ ==================================
revision         period   configurations                                               layouts
================ ======== ============================================================ ==================================
spare base       1,040 ps ``merino_slice-spare``, ``merino_top-spare``                 release 1.2 base, with spares
spare 1.0 GHz    1,000 ps ``merino_slice-spare-eco``, ``merino_top-spare-eco``         release 1.2 base, with spares
spare 1.15 GHz   870 ps   ``merino_slice-spare-grade``, ``merino_top-spare-grade``     release 1.2 1.15 GHz, with spares
fixed base       1,040 ps ``merino_slice-reason``, ``merino_top-reason``               spare base, drop reason fixed
fixed 1.0 GHz    1,000 ps ``merino_slice-reason-eco``, ``merino_top-reason-eco``       spare base, drop reason fixed
fixed 1.15 GHz   870 ps   ``merino_slice-reason-grade``, ``merino_top-reason-grade``   spare 1.15 GHz, drop reason fixed
================ ======== ============================================================ ==================================

A spare revision's ``[frozen]`` table starts from its release 1.2 layout and
keeps placement, ports, pins, outline and the clock tree. A fixed slice's starts
from its spare layout and keeps the base layers, ports, pins, outline and the
clock tree, and its layers V3, M4, V4 and M5, which the fix does without. The
fixed tops keep the netlist and DEF of their spare layouts, so their tables
start from the spare top's netlist and keep ports, netlist, logic and the clock
tree. Each fixed revision merges its own top GDS from its fixed slice GDS. The
base-layer claim of the whole block rests on the slice's base-layer check and on
the mask report of each merged top GDS, which lists the layers whose shapes
differ from the spare GDS and fails when a base layer differs.

Compact derivative
------------------

Release 1.4 adds a second product beside the standard one of release 1.3: a
compact derivative with the same function (selection rule 2 and the drop
reason), ports, modes, revisions and targets, in a slice outline at least 10%
smaller and a top to match. It is a new set of base layers at both levels,
built from the release 1.3 RTL, which is synthesized afresh, so its netlist has
no patch cells and no unloaded drop inverter.

======= ============ ============================== ===================== ===================
level   module       configurations                 outline (um)          die area (limit)
======= ============ ============================== ===================== ===================
slice   merino_slice ``merino_slice_compact``,      100.008 x 167.4       16,741.3 um2
                     ``merino_slice_compact_eco``                         (16,750 um2)
top     merino_top   ``merino_top_compact``,        468.72 x 357.48       167,558 um2
                     ``merino_top_compact_eco``                           (168,000 um2)
======= ============ ============================== ===================== ===================

The base revision closes at 1,040 ps and the 1.0 GHz revision at 1,000 ps,
reached by timing ECO rounds on the routed compact databases under the rules
of the standard product (see Revisions). Both carry 31.2 ps of setup
uncertainty, and the ECO configurations state a period goal of 1,000 ps.

Compact slice floorplan
~~~~~~~~~~~~~~~~~~~~~~~

The compact slice keeps the standard slice's four macro columns, their
orientations and order, the corridor and the pin sides. Channel 1 narrows
from 22.23 to 17.4 um and channel 2 to 15.728 um. The reasons come from the
diagnosis of the release 1.3 slice and from five floorplan attempts, recorded
in the run records (runs cd-1 and fa-1 to fa-5):

* Routing, not cell area, sets the channel widths, and the demand across the
  channels is low. At the busiest cut, 260 of 617 M3 tracks and 188 of 373 open
  M5 tracks cross channel 1, and 241 and 209 cross channel 2, so about a
  quarter less width leaves about 60% of the tracks in use. The tightest spots
  lie at the pin edges, at the macro corners next to the corridor and among the
  selection's compare cells.
* Every hop of the walk keeps its length, and the narrower channels shorten
  the crossings. The worst path at 1,000 ps in the standard slice is the
  selection's compare, with 13 ps of wire, and the level 5 to level 6 hop has
  187.9 ps of slack. Taking the small maps out of the columns (the height
  lever) would save about 2,400 um2 but lengthen that hop and add wires to the
  rows under column C, and its attempt stopped in global placement, because the
  flow's channel regions reach down to the lowest macro edge.
* The propagation map stays at the outer end of column C, beside result
  memory 0, the selection logic and the response pins, since it is read in
  the same cycle as the result memories and feeds the selection's first
  cycle. The association map stays at the outer end of column B, beside the
  request pins and level 0.
* The M5 strap pairs repeat every 2.7 um from 0.74 um. A pair within 0.15 um
  of an SRAM's pin edge puts its M4 to M5 vias beside the ends of the pin
  wires, closer than M4's 40 nm, as the third attempt showed at sign-off. The
  channels split the width unequally so that the pin edges of columns B, C
  and D (34.12, 67.56 and 83.288 um) stand at least 0.66 um clear of the
  pairs, and column A's stays 0.22 um clear, as in the standard slice. Channel
  1, the busier, takes the larger share.
* Column B is 10.3 um shorter than column C, so its macros stand 1 um apart
  instead of two M4 tracks. The junctions where level 5's address pins meet
  level 3's read data, and level 3's meet level 1's, gain about 20 M4 tracks
  for their escapes.
* Soft placement blockages keep cells from the pins where global route ran
  short in the attempts: 4 x 4 um in channel 1 at the southwest corner of
  level 5, where its read data turn into the corridor, 2 x 2 um in channel 1 at
  the junction of levels 5 and 3, and 2 x 4 um in channel 2 at the southeast
  corner of level 6.

The outline follows from these choices. The height is column C's 147.79 um
(21.6 + 84 + 42 um of macros and two gaps of two M4 tracks) over a corridor of
19.4 um, 167.4 um on the row grid. The width is four columns of 16.72 um and
channels of 17.4 and 15.728 um, 100.008 um on the site grid, which gives
16,741.3 um2. The synthesized cells and macros (1,030.5 and 8,849.7 um2) start
at 59.0% of it. The pins keep their sides: requests over channel 1 and
responses over channel 2 on the outer edge, and ``cfg_*``, ``clk``,
``rst_n`` and scan on the inner edge at the corridor.

Compact top floorplan
~~~~~~~~~~~~~~~~~~~~~

The top is derived from the compact slice's abstract by the standard top's
floorplan script, with the same strips, keep-out and spine. The slices stand on
the 0.432 um grid, so the channels are 10.152 um.

============================================ ================= =================
region                                       x (um)            y (um)
============================================ ================= =================
monitor keep-out                             0 to 30           0 to 30
west strip (top logic)                       0 to 34.13        30 to 351.27
south row, slices 4 to 7 (MX)                34.13 to 464.62   6.21 to 173.61
spine                                        34.13 to 464.62   173.61 to 183.87
north row, slices 0 to 3 (R0)                34.13 to 464.62   183.87 to 351.27
============================================ ================= =================

Slice p and slice p+4 stand at x = 34.128 + 110.16p. The width is 34.128 +
4 x 100.008 + 3 x 10.152 + 4.104 = 468.72 um, and the height is the standard
top's 357.48 um, so the die is 167,558 um2, under the limit of 168,000 um2.

Compact spare cells
~~~~~~~~~~~~~~~~~~~

The compact has release 1.3's spare set, designed in rather than added to a
routed layout. The clusters are set down after placement, which follows
global placement, and before the clock tree, and the placement is legalized
round them. They are then fixed and marked do-not-touch with their tie nets,
so no repair of the clock tree, routing or ECO rounds uses or moves them, and
the tie nets are routed with every other net.

=========== ========================= ======= ========== ========================
level       clusters                  gates   tie cells  farthest logic cell
=========== ========================= ======= ========== ========================
slice       23 full                   184     69         23.2 um
top         4 full, 8 port            64      20         226.4 um (spine)
=========== ========================= ======= ========== ========================

The slice's grid is release 1.3's 6 x 8 points over the compact outline, a
pitch of 16.67 x 20.93 um, less the 25 points that fall on a macro. Each
cluster stands on the row nearest its point. The top's clusters stand in the
west strip, inside the configuration region, and in the port strips over each
slice, as in release 1.3, so a fix in the spine or the channels takes a spare
from the west strip or a port strip.

Compact revisions
~~~~~~~~~~~~~~~~~

One ECO round at each level, at 1,000 ps, started at +87.3 ps (slice) and
+106.8 ps (top) in the flow's own timing and changed no cell (runs ce-s2 and
ce-t2), so the 1.0 GHz revision has the base's layouts, netlists and
parasitics at both levels. The compact's timing budget is the standard
product's. Its figures at sign-off are in the run records and the README.
