source $::env(SUMMARY)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(PATCH_IN)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(PATCH_OUT)
set name $::env(DESIGN_NAME)
file mkdir $out

# start on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/start.spef
read_spef -corner slow $out/start.spef
read_spef -corner fast $out/start.spef
write_summary $out/start.txt

source $::env(PATCH_FILE)

set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# nets whose pins change are rerouted
set touched {}
proc find_net {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  return $net
}

remove_fillers
global_route -start_incremental

# added cells stand at the middle of the pins they join
set added {}
foreach gate $patch_added {
  lassign $gate inst_name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend added $inst
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    [$inst findITerm $pin] connect $net
    dict set touched $net_name $net
  }
}

foreach change $patch_reconnected {
  lassign $change inst_name pin_name from to
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set pin [$inst findITerm $pin_name]
  if {[[$pin getNet] getName] ne $from} { error "$inst_name/$pin_name is not on $from" }
  $pin disconnect
  $pin connect [find_net $block $to]
  dict set touched $from [find_net $block $from]
}

foreach inst_name $patch_removed {
  set inst [$block findInst $inst_name]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
  odb::dbInst_destroy $inst
}

# Each added cell starts at the mean of its placed neighbours, so the legalizer
# puts it in the nearest free sites. A gate that reads only added gates follows them.
foreach pass {1 2} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ($pass == 1 && [lsearch -exact $added $neighbour] >= 0)} continue
        if {[$neighbour getPlacementStatus] eq "NONE"} continue
        set box [$neighbour getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} { error "[$inst getName] joins no placed cell" }
}

global_connect

# legalize the added cells alone
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst_name status} $statuses {
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus $status }
}
check_placement -verbose

set moved 0
foreach inst $added {
  set box [$inst getBBox]
  set far 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_box [[$other getInst] getBBox]
      set distance [expr {abs([$box xMin] - [$other_box xMin]) + abs([$box yMin] - [$other_box yMin])}]
      if {$distance > $far} { set far $distance }
    }
  }
  if {$far > $moved} { set moved $far }
}

# reroute the nets whose pins changed, and those alone
dict for {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $::env(TOP_LAYER) -verbose 1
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

set changes [open $out/changes.txt w]
foreach inst $added { puts $changes "added [$inst getName] [[$inst getMaster] getName]" }
close $changes

set nets [open $out/nets.txt w]
foreach net_name [lsort [dict keys $touched]] { puts $nets $net_name }
close $nets

# end on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$name.spef
read_spef -corner slow $out/$name.spef
read_spef -corner fast $out/$name.spef

set paths $out/paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $paths
report_checks -path_delay max -through [get_pins u_select.blackhole_*/Y] -group_path_count 5 \
  -fields {slew cap fanout input_pins} -digits 1 >> $paths
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $paths
write_summary $out/end.txt
note $out/end.txt [format "patch: %d cells added, %d removed, %d pins reconnected, %d nets rerouted" \
  [llength $added] [llength $patch_removed] [llength $patch_reconnected] [dict size $touched]]
note $out/end.txt [format "farthest pin of an added cell: %.1f um" [expr {$moved / double([$block getDbUnitsPerMicron])}]]
