source $::env(SUMMARY)
source $::env(FLOW_TOP)/corners.tcl
read_db $::env(IN)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# configuration region lifted
# Tree and repair cells join no group, so the region would keep them away from
# the configuration registers that they serve.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# clock tree
# One tree drives the top's registers and the eight slice clock pins. It takes
# each slice's insertion delay from the slice's timing view, so a slice pin is
# reached that much ahead of the top's registers, and the registers on both
# ends of the configuration bus and of the ports are clocked together. The
# bound on skew keeps that balance from being traded for slack.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}$::env(CTS_ARGS)

# slices on the ungated tree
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
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# electrical repair
# As in the slice, the case on scan_en is lifted for the repair of its tree's
# slews, and the constraints are read again after.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# timing repair at both corners
# Hold is repaired 10 ps beyond its check, since extraction and fill took about
# 5 ps of it in the trial runs.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose

write_db $::env(OUT)

# reports
estimate_parasitics -placement
set paths $::env(REPORTS)/cts_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $paths
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 >> $paths
report_clock_latency -digits 1 >> $paths
report_clock_latency -include_internal_latency -digits 1 >> $paths
write_summary $::env(REPORTS)/cts_summary.txt
report_clock_skew -include_internal_latency -digits 1 >> $::env(REPORTS)/cts_summary.txt
