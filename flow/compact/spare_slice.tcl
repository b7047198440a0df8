# spare set of the compact slice
# The types, tie cell and fanout are release 1.3's. The grid is release 1.3's
# 6 x 8 points over the compact outline, less the points over a macro.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_tie_fanout 6
set spare_kinds {
  full {
    {INVx2_ASAP7_75t_R inv} {BUFx4_ASAP7_75t_R buf} {NAND2x1_ASAP7_75t_R nand2} {NOR2x1_ASAP7_75t_R nor2}
    {AOI21x1_ASAP7_75t_R aoi21} {OAI21x1_ASAP7_75t_R oai21}
    {XOR2xp5_ASAP7_75t_R xor2} {MAJx2_ASAP7_75t_R maj}
  }
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spare_pitch_x [expr {double([$die dx]) / $units / 6}]
set spare_pitch_y [expr {double([$die dy]) / $units / 8}]
set spare_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend spare_macros [$inst getBBox] }
}
set spare_targets {}
for {set row 0} {$row < 8} {incr row} {
  for {set column 0} {$column < 6} {incr column} {
    set x [expr {($column + 0.5) * $spare_pitch_x}]
    set y [expr {($row + 0.5) * $spare_pitch_y}]
    set over 0
    foreach box $spare_macros {
      if {$x * $units >= [$box xMin] && $x * $units <= [$box xMax] && $y * $units >= [$box yMin] && $y * $units <= [$box yMax]} { set over 1 }
    }
    if {!$over} { lappend spare_targets [list "r${row}c$column" full $x $y] }
  }
}
