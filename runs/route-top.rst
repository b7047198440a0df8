Top back end at 1,040 ps
========================

Runs top-2 to top-4 took the top from placement through scan stitching, the
clock tree, repair with SS and FF loaded, routing on M1 to M7 and fill, on the
slice's views from its routed database.

Run top-2 built the tree with no skew bound. The tree builder spent skew on
timing and clocked the top's registers at 650 to 735 ps at SS, against about
550 ps for the registers inside the slices (the slice pin's arrival plus the
slice's own insertion). With the skew bounded to 30 ps the top's registers
land at 443 to 458 ps at SS, beside the slice pins' 197 ps and the slices'
255 ps of insertion, and every register on a port path is within 14 ps of the
mean.

Run top-3 routed against the slice LEF as first written. Its obstruction
covered every layer of the slice whole, pins included, and reached 23 nm past
the slice edge. Global route had no overflow, but detailed route stopped at
7,309 violations, 1,864 of them M5 shorts at the slice pins, and extraction
left 130 nets with no connection section, which sign-off's timing cannot
read. The slice abstract is to keep its obstruction clear of the pins.

Run top-4 used a slice LEF with the obstruction kept to the layout's detail
and cleared 0.1 um around each pin:

=================== ========= ===== ================== ========== ====== ===============
stage (run top-4)   WNS (ps)  TNS   hold (ps)          overflow   DRC    cells / area
=================== ========= ===== ================== ========== ====== ===============
placement           +165.9    0     n/a                n/a        n/a    2,778 / 342.5
clock tree          +70.6     0     +10.6 FF           n/a        n/a    2,814 / 355.3
global route        +64.5     0     +10.9 FF           0          n/a    2,985 / 405.9
detailed route      +70.6     0     +6.8 FF            0          0      2,985
final               +71.8     0     +5.4 FF, +16.2 SS  n/a        0      2,985 / 405.9
=================== ========= ===== ================== ========== ====== ===============

Flat timing across both levels, with each slice's netlist and SPEF read under
its instance path, gave setup +67.2 ps at SS (``req_data[54]`` to the
parser's item target) and +214.6 ps at FF, and hold +16.2 ps at SS and
+7.0 ps at FF (inside slice 0). Paths from the top's registers into the
slices have +205.6 ps of setup and +66.1 ps of hold.

The top's grid was not yet checked against its 2.0% share of static drop. A
first analysis with each slice drawing 72.2 mW through a single point read
3.16% on VDD, an upper bound, since the slices' straps join the top's M6
straps all along them.
