source $::env(SUMMARY)
source $::env(FLOW_TOP)/corners.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# global route
# Signals keep off M1, which only reaches the cell pins, and nothing goes above M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(REPORTS)/route_congestion.rpt -verbose

# repair on the global routes
# As after the tree, the case on scan_en is lifted for the electrical repair.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental

write_db [file rootname $::env(OUT)]_global.odb
estimate_parasitics -global_routing
write_summary $::env(REPORTS)/route_global.txt

# detailed route
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M7 -verbose 1
check_antennas -report_file $::env(REPORTS)/route_antennas.rpt

write_db $::env(OUT)

# reports on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUT)].spef
read_spef -corner slow [file rootname $::env(OUT)].spef
read_spef -corner fast [file rootname $::env(OUT)].spef
set paths $::env(REPORTS)/route_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $paths
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 >> $paths
report_wire_length -summary >> $paths
write_summary $::env(REPORTS)/route_summary.txt
