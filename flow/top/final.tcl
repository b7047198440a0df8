source $::env(SUMMARY)
source $::env(FLOW_TOP)/corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set final $::env(FINAL_DIR)/merino_top
file mkdir $::env(FINAL_DIR)

# fill
# A gap takes fill of the implant beside it, so the decaps and fillers of both
# thresholds are offered.
filler_placement {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_* FILLERxp5_*}
global_connect
check_placement -verbose

# rule check of the filled layout
drt::check_drc -output_file $::env(REPORTS)/final_drc.rpt
set report [open $::env(REPORTS)/final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} { error "$markers rule violations in the filled layout" }

write_db $::env(OUT)
write_def $final.def

# netlist without the cells that have no logic
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $final.v

# scan chains as routed
# Each chain is traced from its scan_in pin through buffers and inverters to the
# next scan input, and must keep the order in which it was stitched.
proc next_scan_pins {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inversions]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {$inversions + ($kind eq "INV")}]
      } elseif {[[$pin getMTerm] getName] eq "SI"} {
        lappend found [list flop [$inst getName] $inversions]
      }
    }
  }
  return $found
}

set stitched [open $::env(SCAN_ORDER)]
set planned {}
foreach line [split [read $stitched] \n] {
  if {[regexp {^chain (\d+)} $line -> chain]} continue
  if {[regexp {^rising (\S+)$} $line -> name]} { dict lappend planned $chain $name }
}
close $stitched

set chains [open $final.scan_chains.txt w]
dict for {chain flops} $planned {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set order {}
  set inversions 0
  while 1 {
    set next [next_scan_pins $net]
    if {[llength $next] != 1} { error "scan chain $chain forks or ends after [llength $order] flops: $next" }
    lassign [lindex $next 0] kind name extra
    incr inversions $extra
    if {$kind eq "port"} break
    lappend order [string map {\\ {}} $name]
    incr inversions
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  if {$name ne "scan_out\[$chain\]"} { error "scan chain $chain ends at $name" }
  if {$order ne $flops} { error "scan chain $chain is not in its stitched order" }
  puts $chains "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $order] falling 0 inversions $inversions shift_cycles [llength $order]"
  foreach flop $order { puts $chains "rising $flop" }
}
close $chains

# parasitics, read for each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef

# reports
set paths $::env(REPORTS)/final_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $paths
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $paths
report_clock_latency -digits 1 >> $paths
report_wire_length -summary >> $paths
write_summary $::env(REPORTS)/final_summary.txt
