Second sign-off subset of the top
=================================

Run so-t2 was ``signoff run signoff/merino_top.toml --only lvs,drc -j 8`` on
the GDS of run top-5, merged again with every LEF given by full path (the
merge of run so-t1 had drawn the slices and all flipped cells as empty cells
of no size).

* lvs: PASS, 7 of 7 items, 162 s.
* drc: FAIL, 3 of 5 items, 855 s, on 375 of 1,872 windows.

  * V6.S.1-2-3, 40,219 markers: pdngen's stacks from the rails to the top's
    M7 straps put V6 cuts 34 nm apart. ``flow/top/pdn.tcl`` now gives that
    connection an 80 nm cut pitch (48 nm spacing, checked in the new grid's
    via definitions). The top was rebuilt with it (run top-6: hold +5.4 ps at
    FF); its DRC was not run.
  * M4.S.2, 54 markers, all at the left-edge pins of the three SRAMs at
    x = 38.95 um in each slice. Two wire ends meet one SRAM pin 30 nm
    apart, and the SRAM cell has no layout to join them. The slice's own run
    so-s2 drew other windows. Not fixed.

The whole run is not repeated.
