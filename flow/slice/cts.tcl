source [file join [file dirname [info script]] summary.tcl]

define_corners slow fast
foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M5 -clock M4-M5

set block [ord::get_db_block]

# clock tree
# All but 45 registers sit behind the 34 clock gates, so the ungated tree reaches
# little more than the gates, about 140 ps ahead of the registers, and an sram hung
# there afterwards would be clocked that much early. The srams therefore stay on clk
# and are balanced as sinks of the register tree. The estimate takes the M5 wires that
# the trunks are routed on, not the platform's average clock wire.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# srams on the ungated tree
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  while {$net ne [[$block findBTerm clk] getNet]} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "[$inst getName] is clocked through [expr {$driver eq {} ? {no cell} : [$driver getName]}]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# electrical repair
# Case analysis holds scan_en in both modes, which hides the slew of its tree from
# repair, so the case is lifted for it and the constraints are read again after.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# timing repair at both corners
# A hold margin of 5 ps stays inside the slice, for the top's flat timing.
repair_timing -setup
repair_timing -hold -hold_margin 5

detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_cts.odb

# reports
estimate_parasitics -placement
set paths $::env(REPORTS_DIR)/4_cts_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $paths
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 >> $paths
report_clock_latency -digits 1 >> $paths
write_summary $::env(REPORTS_DIR)/4_cts.txt
