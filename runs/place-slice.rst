Slice placement at 1,040 ps
===========================

The first runs used an RTL that was still changing, so only their diagnoses
carry over.

Run place-1 left ``scan_en`` free in the flow so that shift paths would get
hold repair. The worst path ran from ``scan_en`` (input delay 520 ps) to the
SE pin of a falling-edge write data flop, -208 ps, because the half-cycle
capture leaves no room for a port delay of half a period. ``scan_en`` is held
by case analysis in the flow SDC from then on, and its tree is built by
repair with an explicit port buffer.

Run place-2 reached -22.5 ps. The worst path,
``u_level4.read_payload[19]`` to ``node_payload[19]``, crossed the SRAM wall at
the north end, where the only crossing is the corridor: wires of 18 to 51 fF
and slews up to 716 ps. Each channel's modules are held to their own side of
the seam during global placement from run place-3 on. Run place-3 failed
because combinational cells had lost their module prefix in the flat names,
so synthesis keeps the module paths in the names.

Run place-4 met timing (+21.6 ps) but showed a 944 ps slew where
``u_level5.node_payload`` reached ``u_level6.read_payload`` across the north
end. The level 5 registers that level 6 reads are pulled into the corridor
during global placement. Run place-5 (+54.1 ps) had ten signal pins on or
beside the M5 straps, so pins keep clear of the strap spans.

Run place-6 added the 10% derate on the SRAM setup and hold (55 ps) and is
the reference placement:

================================ =========================================
figure                           run place-6
================================ =========================================
die                              111.51 x 167.13 um
synthesized cells                6,827 (2,103 registers), 1,027.5 um2
starting utilization             53.0%
placed cells                     7,592 (1,250.0 um2), 2,601 taps and end caps
utilization                      54.6%
WNS / TNS                        +34.7 ps / 0
hold, ideal clocks               +9.3 ps
Vt share of logic cells          LVT 32.2%, RVT 65.9%, SLVT 1.9%
trial global route               no overflow, WNS +86.5 ps
================================ =========================================

The worst path (+34.7 ps) is the association map read to the live bit of its
route table: 239.8 ps of SRAM clock-to-output, the 128-to-1 select, and a
BUFx2 driving 16 loads (100 ps at 188 ps slew). The epoch select after the
same read follows at +68.3 ps. The level hops have 110 to 189 ps in their
first cycle and 250 to 368 ps in their second, which leaves room for the
hold delay at the SRAM address pins. Selection has +138.8 ps. At 1,000 ps the
live-bit select would miss by about 5 ps, so it is the first RTL path to
shorten if the ECO revision needs it.
