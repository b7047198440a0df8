# spare set of the compact top
# Release 1.3's set and places: four full clusters up the west strip, in the
# configuration region, and a port cluster in each port strip over each slice.
# The spine and the channels carry the top's worst paths, and a tie net there
# would load their wires.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_tie_fanout 6
set spare_kinds {
  full {
    {INVx2_ASAP7_75t_R inv} {BUFx4_ASAP7_75t_R buf} {NAND2x1_ASAP7_75t_R nand2} {NOR2x1_ASAP7_75t_R nor2}
    {AOI21x1_ASAP7_75t_R aoi21} {OAI21x1_ASAP7_75t_R oai21}
    {XOR2xp5_ASAP7_75t_R xor2} {MAJx2_ASAP7_75t_R maj}
  }
  port {
    {INVx2_ASAP7_75t_R inv} {BUFx4_ASAP7_75t_R buf} {NAND2x1_ASAP7_75t_R nand2} {NOR2x1_ASAP7_75t_R nor2}
  }
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $units}]
set slices {}
foreach index {0 1 2 3 4 5 6 7} {
  set box [[$block findInst u_slice$index] getBBox]
  dict set slices $index [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]
}
lassign [dict get $slices 0] row_x0 north_y0 - north_y1
lassign [dict get $slices 3] - - row_x1 -
lassign [dict get $slices 4] - south_y0 - -

set spare_targets {}
foreach y {70.0 150.0 230.0 310.0} {
  lappend spare_targets [list "west[llength $spare_targets]" full 17.0 $y [list 0 30.0 $row_x0 $north_y1] configuration]
}
for {set column 0} {$column < 4} {incr column} {
  lassign [dict get $slices $column] x0 - x1 -
  set x [expr {($x0 + $x1) / 2}]
  lappend spare_targets [list "north$column" port $x [expr {$die_height - 3.1}] [list $row_x0 $north_y1 $row_x1 $die_height]]
  lappend spare_targets [list "south$column" port $x 3.1 [list $row_x0 0 $row_x1 $south_y0]]
}
