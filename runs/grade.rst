The 1.15 GHz revision (runs gr-1 and gr-2)
==========================================

The revision takes the release 1.0 layouts of both levels to 870 ps by the
same rounds as the 1.0 GHz ECO (``eco/round.tcl``): sizing, threshold swaps
and buffers for setup, hold repair where the fast corner is under 5 ps, the
changed cells alone legalized, and the nets of changed cells rerouted. The
rules are those of the 1.0 GHz ECO: at most 3% of each level's instances of
release 1.0 changed or added, at most three rounds, SLVT at most 28%, and
setup uncertainty 31.2 ps. ``make grade-top`` runs the slice rounds on the
release 1.0 slice, writes the slice views one corner a session, and runs the
top rounds with them. ``make grade-flat-timing`` then times the block flat.
The diagnosis that came first is in the record of run gd-1.

Each round's repair is steered to the failing ends by its setup margin.
``repair_timing`` works only on ends under that margin, so a round spends
the cap on no path that already meets it. The margins are 0 ps in round 1 and
3 ps (slice) and 5 ps (top) in round 2, since the flow's parasitics read the
slice 6.4 ps worse than sign-off and the top 2 to 3 ps better.

Attempt gr-1
------------

The first attempt ran the slice rounds on the revision's constraints alone.
Slice round 1 changed 62 cells, nearly all from RVT to LVT in the
SRAM-output cones, for WNS -0.1 ps on the flow's parasitics, and round 2 swapped 17
more (+3.0 ps, 79 of the cap of 280). The top's round 1 resized one input
buffer (+1.4 ps), and round 2, at a 5 ps margin, resized 17 cells and added
4 buffers on the ``cfg_*`` spine (+18.9 ps, 22 of 91).

====== ===== ========== ======== ======================= ================================ =======
level  round WNS (SS)   TNS      worst hold              changed, since release 1.0       SLVT
====== ===== ========== ======== ======================= ================================ =======
slice  1     -0.1 ps    -0.1 ps  +9.3 ps FF              62 (62 resized)                  0.1%
slice  2     +3.0 ps    0        +9.3 ps FF              79 of 9,334 (0.85%, cap 280)     0.1%
top    1     +1.4 ps    0        +8.3 ps FF              1 (1 resized)                    0%
top    2     +18.9 ps   0        +8.3 ps FF              22 of 3,054 (17 resized, 4       0%
                                                         added; 0.72%, cap 91)
====== ===== ========== ======== ======================= ================================ =======

Flat timing then failed at -10.1 ps, TNS -141.9 ps:

::

    setup slow    -10.1 ps  u_slice0/u_channel2.out_data[48]$_DFF_N_/QN to u_slice0/u_result.u_propagation.u_macro/wd_in[48]

The path is the half-cycle write data, which met by 5.3 ps in the slice
alone. Flat, the falling edge that launches it and the rising edge that
captures it share no credit for the common path through the top's tree, and
that cost 15.4 ps, as the diagnosis had shown (16 ends miss flat). The slice
rounds could not see it.

Attempt gr-2
------------

``eco/half_cycle.sdc`` gives the slice rounds 20 ps more uncertainty on
paths from the falling to the rising edge (51.2 ps in place of 31.2 ps), the
15.4 ps that flat timing takes and some margin. It binds only in the rounds,
not in sign-off. The rounds ran again from the release 1.0 layouts.

====== ===== ========== ======== ======================= ================================ =======
level  round WNS (SS)   TNS      worst hold              changed, since release 1.0       SLVT
====== ===== ========== ======== ======================= ================================ =======
slice  1     -0.2 ps    -0.2 ps  +9.3 ps FF              63 (62 Vt swaps, 1 size step)    0.1%
slice  2     +0.6 ps    0        +9.3 ps FF              81 of 9,334 (0.87%, cap 280)     0.1%
top    1     +1.4 ps    0        +8.3 ps FF              1 (input buffer sized up)        0%
top    2     +5.2 ps    0        +8.3 ps FF              4 of 3,054 (0.13%, cap 91)       0%
flat   --    +3.1 ps    0        +6.0 ps FF              --                               --
====== ===== ========== ======== ======================= ================================ =======

The figures are the rounds' own, on the flow's parasitics; the slice's
include the 20 ps half-cycle term. Of the slice's 81 changed cells, 46 are
in the selection's compare, 28 in the result offset cones of levels 1 to 7,
and 7 drive the half-cycle write data. All were threshold swaps, mostly RVT
to LVT, bar one size step, so no start cell moved. The rounds rerouted 250
nets in the slice and 14 at the top. The top changed an input buffer, two AND gates of the parser's clock-gate
enables and one buffer on the spine.

What the rounds exercised
-------------------------

On the real databases of gr-2, setup repair by threshold swaps and sizing,
legalization of the changed cells and rerouting of their nets ran at both
levels, and the routed layouts had no DRC marker in the router's check.
Buffer insertion for setup ran on the real top database in gr-1 (4 buffers),
not in gr-2. Hold stayed above the 5 ps margin in every round, so hold repair
did not run.

Sign-off (runs so-gs1 and so-gt1)
---------------------------------

Whole runs of both levels on the layouts of gr-2, recorded with
``--record``, gave SIGNOFF PASS with nothing in ``signoff/pending``. The
frozen check started from the release 1.0 layouts, and found no start cell
moved or removed, no clock tree cell changed, and the ports, pins and outline
kept.

====== ========== ========== ========= ====== ======== =========================== ========
level  setup (SS) hold (FF)  IR drop   power  resized  nets rerouted (sign-off)    run
====== ========== ========== ========= ====== ======== =========================== ========
slice  +10.7 ps   +9.2 ps    0.37%     79.2   81       227                         so-gs1
top    +2.6 ps    +9.3 ps    1.27%     634.3  4        15                          so-gt1
====== ========== ========== ========= ====== ======== =========================== ========

Power is in mW at 870 ps on the testbench's workload, and IR drop is the
static drop with ideal supplies on the level's pins. Sign-off reads the slice
10.1 ps better than the round's own timing, which carried the half-cycle term,
and the top 2.6 ps worse. The top's worst path is the ``cfg_*`` bus from the
spine register ``bus_entry[137]`` to ``cfg_target[0]`` of slice 7, through
the four spine buffers of the route. The slice's worst path is the
selection's first cycle.

The own checks passed on the revision's layouts (``make own-checks-grade``):
every one of the 18 chains shifts, SLVT is 0.1% of the slice's cells and 0%
of the top's (limit 28%), and flat timing at 870 ps gives +3.1 ps setup at SS
(``u_slice2/u_result.u_result1.u_macro/rd_out[3]`` to
``u_slice2/u_select.candidate_eligible[0]``) and +6.0 ps hold at FF, TNS 0.
The clock and budget reports of the revision are in ``make reports``.

All figures rest on the typical-only SRAM views and are estimates.
