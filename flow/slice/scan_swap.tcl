set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops to scan flops
# The kit's scan flops have more pins than the plain ones, so swapMaster refuses
# them. Each flop is made anew under its own name, on the same nets.
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$flop getMaster] getName] -> edge size library]} continue
  set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_$library]
  set name [$flop getName]
  set nets {}
  foreach pin [$flop getITerms] {
    if {[$pin getNet] ne "NULL"} { dict set nets [[$pin getMTerm] getName] [$pin getNet] }
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  # The scan input stays open until the chains are stitched after global placement.
  # While it shared the data net, the timing-driven placement's buffering could move
  # it onto a copy of that net (run of 2026-12-22, u_result.fetch_bank[1]), and the
  # buffer left behind would drive nothing once it was stitched.
  incr swapped
}
puts "scan flops: $swapped"
