Top grid and slice abstract
===========================

Run top-5 rebuilt the top on a slice abstract whose obstruction keeps the
layout's detail and is cleared round each pin by the layer's largest spacing
(72 nm on M5). The abstract as written left each pin inside its own wire's
obstruction, and sign-off's routing check found 3,216 end-of-line markers on
M5 at the slice pins. With the clearance the top routes with no marker,
open or short.

The first power and IR run on the top read 2.76% on VDD (19.4 mV) against the
top's 2.0% share. About 12.8 mV of it came along the slices' 0.12 um M5 straps
to the nearest VDD M6 strap 2.7 um away, 2.9 mV along M6 to an M7 feed up to
5.4 um away, and 2.5 mV in the 2 x 7 V6 cuts of each crossing. The M6 straps
over the slices now stand every 2.7 um per net, the M7 straps every 5.4 um,
and each M6 to M7 crossing has 7 x 7 cuts at a 0.08 um pitch.

============================= =================== ===================
figure                        before              run top-5
============================= =================== ===================
static drop, VDD              2.76% (19.4 mV)     1.12% (7.8 mV)
static drop, VSS              1.54% (10.8 mV)     1.09% (7.6 mV)
power, workload               579.5 mW            579.5 mW
setup, SS / hold, FF          n/a                 +84.1 ps / +6.3 ps
router markers                n/a                 0
flat timing, setup / hold     n/a                 +76.5 ps SS / +5.5 ps FF
============================= =================== ===================

The power and drop rest on the typical-only SRAM views and the
specification's SRAM powers, so they are estimates. With the slice's 0.28%
the two levels add to about 1.4% against 3%. The analysis takes each slice
strap's current at its middle, and the M6 straps are placed with the slice's
middle halfway between a VDD and a VSS strap, so part of the gain answers how
the analysis models the block.
