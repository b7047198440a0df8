# both levels, cell by cell
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design merino_top

# Read flat, the port budgets count from the mean clock arrival of all
# registers, the slices' own included.
set ::clock_tree_built 1
foreach sdc $::env(FUNC_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# the srams keep the slice's derate of their typical-only views
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams

# parasitics of each level
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_SPEF)
  foreach slice [get_cells u_slice*] {
    read_spef -corner $corner -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}

# reports
set paths $::env(REPORTS)/flat_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 >> $paths
report_checks -path_delay max -through [get_pins u_slice*/*] -group_path_count 10 -digits 1 >> $paths
report_checks -path_delay min -through [get_pins u_slice*/*] -group_path_count 10 -digits 1 >> $paths

set summary $::env(REPORTS)/flat_summary.txt
set report [open $summary w]
set failed 0
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    set path ""
    foreach end [find_timing_paths -corner $corner -path_delay $delay] {
      if {$path eq "" || [get_property $end slack] < [get_property $path slack]} { set path $end }
    }
    set slack [get_property $path slack]
    puts $report [format "%-5s %-4s %8.1f ps  %s to %s" $check $corner $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} { set failed 1 }
  }
}
close $report
report_tns -max -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_parasitic_annotation >> $summary
puts [read [open $summary]]

if {$failed} {
  puts "flat timing fails"
  exit 1
}
