read_db $::env(RESULTS_DIR)/2_floorplan.odb
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M5 -clock M4-M5

source [file join [file dirname [info script]] global_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# port buffers and electrical repair
# scan_en is held by case analysis in both modes, so its port buffer is put in by hand
# and its tree is built by repair of the case-held ports, with the tool layer's
# options for them
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell BUFx2_ASAP7_75t_L \
  -buffer_name scan_en_port
repair_design {*}$::env(REPAIR_ARGS)

# legal placement
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# timing
estimate_parasitics -placement
set paths $::env(REPORTS_DIR)/3_place_paths.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $paths
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths

# summary
set cells 0
set taps 0
set tap_area 0.0
set cell_area 0.0
set macro_area 0.0
set thresholds [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> threshold]} { dict incr thresholds $threshold }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron]) ** 2}]

set summary $::env(REPORTS_DIR)/3_place.txt
report_worst_slack -max -digits 1 > $summary
report_tns -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_clock_min_period >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
set report [open $summary a]
puts $report [format "cells %d, cell area %.1f um2, taps %d, macro area %.1f um2, utilization %.1f%%" \
  $cells $cell_area $taps $macro_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
dict for {threshold count} $thresholds {
  puts $report [format "%-3s %6d cells %5.1f%%" $threshold $count [expr {100.0 * $count / $cells}]]
}
close $report
