# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rows and straps
# The M5 straps are the slice's supply pins, where the top joins them from M6. At a
# pitch of 2.7 um every sram, the 5.5 um association map too, lies under at least two
# pairs, which also take up the srams' M4 stripes. At 5.4 um the association map had
# one pair and the static drop at its pins reached the slice's 1.0% share.
# The pairs stand at least 0.15 um from each sram's pin edge (x = 16.72, 38.954,
# 50.164, 72.394 and 94.628 um, 0.128 to 2.194 um past a multiple of the
# pitch): at an offset of 1.2 um a VDD strap lay over the left edge of the
# srams at x = 38.954 um, and its M4-M5 vias landed 30 nm from the wire ends
# on their pins, where M4 needs 40 nm.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.74
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# srams
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [[$inst getMaster] getName] }
}
define_pdn_grid -name srams -macro -cells [lsort -unique $srams] -halo {1.0 1.08 1.0 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# straps and their pins end on the die's edges
# pdngen takes the M5 straps 9 nm past the core, which is the die here, and the
# supply pins with them.
set die [[ord::get_db_block] getDieArea]
proc clip_to_die {box die} {
  list [$box xMin] [expr {max([$box yMin], [$die yMin])}] [$box xMax] [expr {min([$box yMax], [$die yMax])}]
}
set clipped 0
foreach supply {VDD VSS} {
  set net [[ord::get_db_block] findNet $supply]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ([$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax])} continue
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set bounds [clip_to_die $box $die]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer {*}$bounds $shape
      incr clipped
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] { lappend boxes [list [$box getTechLayer] [clip_to_die $box $die]] }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      foreach box $boxes {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [lindex $box 0] {*}[lindex $box 1]
        $pin setPlacementStatus $status
      }
    }
  }
}
puts "supply shapes clipped to the die: $clipped"
