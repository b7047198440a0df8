source $::env(SUMMARY)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

set block [ord::get_db_block]
set out $::env(ECO_OUT)
set name $::env(DESIGN_NAME)
file mkdir $out

# start on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/start.spef
read_spef -corner slow $out/start.spef
read_spef -corner fast $out/start.spef
write_summary $out/start.txt

# start cells
# Fill and taps are not counted among the level's instances. A cell that earlier
# rounds changed counts once against the cap, however often it changes again.
set masters {}
set statuses {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set changed {}
set earlier_added 0
foreach file $::env(ECO_EARLIER) {
  set earlier [open $file]
  foreach line [split [read $earlier] \n] {
    if {[llength $line] < 2} continue
    dict set changed [lindex $line 1] 1
    if {[lindex $line 0] eq "added"} { incr earlier_added }
  }
  close $earlier
}
# cells that a functional patch added are neither counted among the level's
# instances nor as changes, unless a round changes them
set patched_added 0
if {[info exists ::env(ECO_PATCH)]} {
  foreach file $::env(ECO_PATCH) {
    set patched [open $file]
    foreach line [split [read $patched] \n] {
      if {[lindex $line 0] eq "added"} { incr patched_added }
    }
    close $patched
  }
}
set base_instances [expr {[dict size $masters] - $earlier_added - $patched_added}]
set cap [expr {int(0.03 * $base_instances)}]

# repair by sizes, thresholds and buffers only
# The clock tree is left out of the setup repair's last steps, which may otherwise
# move clock buffers for a near miss.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,vt_swap,buffer" \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose

# The hold repair also pads ends that already meet its margin, so it runs only
# when one misses. Like the setup repair, it may move no start cell.
if {[sta::worst_slack -min] < $::env(HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
}

# changes against the start
set resized {}
set added {}
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![dict exists $masters [$inst getName]]} {
    lappend added $inst
    continue
  }
  incr kept
  if {[dict get $masters [$inst getName]] ne [$master getName]} { lappend resized $inst }
}
if {$kept < [dict size $masters]} { error "[expr {[dict size $masters] - $kept}] start cells were removed" }
foreach inst [concat $resized $added] { dict set changed [$inst getName] 1 }
set count [expr {[llength $resized] + [llength $added]}]
if {[dict size $changed] > $cap} {
  error "[dict size $changed] cells changed since the base, over the cap of $cap"
}

set changes [open $out/changes.txt w]
foreach inst $resized { puts $changes "resized [$inst getName] [dict get $masters [$inst getName]] [[$inst getMaster] getName]" }
foreach inst $added { puts $changes "added [$inst getName] [[$inst getMaster] getName]" }
close $changes

# legalize the changed cells alone
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst_name status} $statuses {
  set inst [$block findInst $inst_name]
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus $status }
}
check_placement -verbose

# reroute the nets of changed cells
set nets {}
foreach inst [concat $resized $added] {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {net_name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set rerouted [open $out/nets.txt w]
foreach net_name [lsort [dict keys $nets]] { puts $rerouted $net_name }
close $rerouted
global_route -end_incremental
if {$count} {
  detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $::env(TOP_LAYER) -verbose 1
}
check_antennas -report_file $out/antennas.rpt

# fill
filler_placement {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_* FILLERxp5_*}
global_connect
check_placement -verbose

drt::check_drc -output_file $out/drc.rpt
set report [open $out/drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
if {$markers} { error "$markers rule violations in the filled layout" }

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
note $out/end.txt [format "round: %d resized, %d added, %d nets rerouted" [llength $resized] [llength $added] [dict size $nets]]
note $out/end.txt [format "since the base: %d of %d instances changed or added (%.2f%%, cap %d)" \
  [dict size $changed] $base_instances [expr {100.0 * [dict size $changed] / $base_instances}] $cap]
