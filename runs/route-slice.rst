Slice back end at 1,040 ps
==========================

Runs route-A to route-C took the slice from placement through scan
stitching, the clock tree, repair at SS and FF, routing on M2 to M5 and fill.
Slack is on extracted parasitics, setup at SS and hold at FF.

Run route-A stacked the macros of a column with no gap and split the chains at
the median x. It routed with 8 markers of M4 spacing where stacked macros
meet: the SRAM pins stand 48 nm from the macro edge, against 72 nm of
wide-metal spacing to the next macro's obstruction, and one pair sat 48 nm
apart through a rounding error. Stacked macros stand two M4 tracks apart from
run route-B on, which routed clean.

In run route-B the sign-off electrical check found 48 scan-enable pins at
387 ps of slew against 320 ps, because case analysis holds ``scan_en`` and
hides its tree from repair. The case is lifted for electrical repair after
the tree and after global route, and the constraints are read again. Of the
691 chain steps between flops of different clock gates, 553 needed hold
buffers, against 1 of the 1,410 steps inside one gate's group.

Run route-C shifts each clock-gate group through in one piece, which leaves 35
steps between groups and took out 495 hold buffers (1,700 to 1,220), for
7.3 mm of chain wiring instead of 4.5 mm.

===================== ========= ======== ========== ============= ========= ==========
stage (run route-C)   WNS (ps)  TNS      hold (ps)  overflow      cells     area (um2)
===================== ========= ======== ========== ============= ========= ==========
placement             +16.7     0        +11.7      n/a           7,587     1,251.9
clock tree            +69.0     0        +5.5       n/a           8,577     1,361.7
global route          +53.5     0        +8.7       0             9,129     1,406.7
detailed route        +83.6     0        +7.4       0, 0 markers  9,129     1,406.7
final                 +88.4     0        +7.3       0, 0 markers  9,129     1,406.7
===================== ========= ======== ========== ============= ========= ==========

The tree has 230 buffers, 270 to 288 ps of latency and 18 ps of skew. Global
route started with 21,517 tracks of overflow and cleared it in seven extra
rounds, and its fullest spot is 99%, beside the pins of levels 1 and 3. The
192 falling-edge flops stand at the head of chain 1 behind one rising-edge
flop, because a falling-edge flop right behind ``scan_in`` would miss setup
from the port budget by about 80 ps in func. The tree builder clocks those
flops about 135 ps early as useful skew.
