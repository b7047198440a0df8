# spare set of the top
# Spares stand in the west strip and the port strips alone. The spine and the
# channels carry the 1.15 GHz revision's worst path, and a tie net there would
# load its wires.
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

# four clusters up the west strip, one in each port strip over each slice
set spare_targets {}
foreach y {70.0 150.0 230.0 310.0} {
  lappend spare_targets [list "west[llength $spare_targets]" full 17.0 $y {0 30.0 34.128 351.27}]
}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {34.128 + 121.392 * $column + 111.348 / 2}]
  lappend spare_targets [list "north$column" port $x 354.3 {34.128 351.27 509.652 357.48}]
  lappend spare_targets [list "south$column" port $x 3.1 {34.128 0 509.652 6.21}]
}
