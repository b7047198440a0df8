Top placement at 1,040 ps
=========================

Run top-1 placed the top on the slice views of run place-6, which carry no
clock tree insertion delay. The outline follows from the slice abstract
(111.51 x 167.13 um): 515.38 x 356.94 um, 10.31 um channels, a 10.26 um spine,
the 34.13 um west strip and the 30 x 30 um keep-out at the southwest corner.

Setup repair with 70 ps of margin replaced weak buffer chains on the
configuration bus and raised WNS from +57.8 to +152.8 ps, with fewer cells.
The margin covers the 41 ps that the 1,000 ps revision takes and up to 30 ps
of tree skew.

=============================== ==========================================
figure                          run top-1
=============================== ==========================================
own cells, synthesized          1,117 (437 registers)
own cells, placed               2,824 (314.0 um2), 697 of them port buffers
WNS / TNS                       +152.8 ps / 0
trial global route              no overflow, WNS +76.9 ps
=============================== ==========================================

The worst paths are the slice outputs to the response ports (+152.8 ps),
where the slice view's clock-to-output is 330 to 375 ps, the configuration
bus to slice 7 (+154.5 ps placed, +76.9 ps after the trial global route), and
``u_slice0`` to ``req_ready[0]`` through the guard (+161.5 ps).
