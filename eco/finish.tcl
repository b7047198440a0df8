source $::env(SUMMARY)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(FINISH_IN)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set out $::env(FINISH_OUT)
set name $::env(DESIGN_NAME)

# spares are kept from every repair
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

check_placement -verbose
drt::check_drc -output_file $out/drc.rpt
set report [open $out/drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} { error "$markers rule violations in the layout" }
check_antennas -report_file $out/antennas.rpt

write_db $out/$name.odb
write_def $out/$name.def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $out/$name.v

# end on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$name.spef
read_spef -corner slow $out/$name.spef
read_spef -corner fast $out/$name.spef

set paths $out/paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $paths
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $paths
write_summary $out/end.txt
note $out/end.txt "spares: $spares cells"
