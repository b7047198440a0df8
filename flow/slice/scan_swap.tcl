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
  # until the chains are stitched the scan input shares the data net, so that no pin
  # floats and no path is added
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan flops: $swapped"
