Slice size and candidate count
==============================

Run size-1 synthesized the slice at the slow corner with LVT and RVT cells,
registers kept, for each accepted candidate count. The plan's estimate is
20,000 cells a slice as placed.

========== ======= ==========
candidates cells   registers
========== ======= ==========
4          6,149   2,049
5          6,294   2,067
6          6,501   2,085
7          6,660   2,103
========== ======= ==========

Seven candidates come nearest the estimate, so ``CANDIDATES`` is 7. The slice
is still about a third of the estimate. The plan's 3,400 flops a slice assumed
more pipeline state than the edge table needs (2,103 flops are placed), and no
logic is added to reach a size. With the flow's own synthesis settings the
slice synthesized to 6,827 cells and placed at 7,592 cells plus 2,601 taps and
end caps (run place-6).

The top's own logic synthesized to 1,117 cells against the plan's 11,000
(run top-1). It holds the reset synchronizer, the parser with its 128-bit
staging word, the write scheduler and the bus registers. The port buffers and
the bus repeaters bring it to 2,824 cells as placed.
