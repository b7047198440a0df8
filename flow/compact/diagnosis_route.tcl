foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(DIAGNOSIS_DB)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set out $::env(DIAGNOSIS_OUT)
file mkdir $out

# timing on the final extraction
read_spef $::env(DIAGNOSIS_SPEF)
set paths $out/paths.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $paths
report_worst_slack -max -digits 1 >> $paths
report_tns -digits 1 >> $paths

proc pin_location {pin} {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
  } else {
    lassign [$bterm getFirstPinLocation] found x y
  }
  return [list $x $y]
}

proc pin_net {pin} {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  return [expr {$iterm ne "NULL" ? [$iterm getNet] : [$bterm getNet]}]
}

# worst endpoints, and the distance that the worst five cover
# The distance is Manhattan from the start pin to the end pin. The routed
# length adds up every net that the path drives, branches off the path
# included.
set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set table [open $out/endpoints.txt w]
puts $table [format "%-4s %9s %-52s %-52s %9s %9s" rank "slack ps" endpoint startpoint "dist um" "wire um"]
set rank 0
foreach end [lrange $ends 0 19] {
  incr rank
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set slack [format %.1f [get_property $end slack]]
  set distance ""
  set routed ""
  if {$rank <= 5} {
    lassign [pin_location $start_pin] x1 y1
    lassign [pin_location $end_pin] x2 y2
    set distance [format %.1f [expr {double(abs($x2 - $x1) + abs($y2 - $y1)) / $microns}]]
    set length 0
    set seen {}
    foreach point [get_property $end points] {
      set net [pin_net [get_property $point pin]]
      if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getWire] eq "NULL"} continue
      dict set seen [$net getName] 1
      incr length [[$net getWire] getLength]
    }
    set routed [format %.1f [expr {double($length) / $microns}]]
  }
  puts $table [format "%-4d %9s %-52s %-52s %9s %9s" $rank $slack [get_full_name $end_pin] \
    [get_full_name $start_pin] $distance $routed]
}
close $table

# worst setup slack at each macro's address pins
set table [open $out/address.txt w]
puts $table [format "%-32s %9s %-52s %9s" macro "slack ps" startpoint "dist um"]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
foreach name [lsort $macros] {
  set end [lindex [find_timing_paths -path_delay max -to [get_pins $name/addr_in*] -group_path_count 1] 0]
  set start_pin [get_property $end startpoint]
  lassign [pin_location $start_pin] x1 y1
  lassign [pin_location [get_property $end endpoint]] x2 y2
  puts $table [format "%-32s %9.1f %-52s %9.1f" $name [get_property $end slack] [get_full_name $start_pin] \
    [expr {double(abs($x2 - $x1) + abs($y2 - $y1)) / $microns}]]
}
close $table

# signal wiring stripped
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr stripped
}
puts "signal nets stripped of their wires: $stripped"

# global route with the slice's own settings
# Congestion is allowed so that the route ends with its report even where the
# first routes overflow.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
tee -file $out/global_route.log {
  global_route -congestion_report_file $out/congestion.rpt -verbose -allow_congestion
}
# the router writes the report only where overflow remains
if {![file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt w]
  puts $report "no gcell edge over capacity after the global route"
  close $report
}

# usage by layer, from the router's final report
set log [open $out/global_route.log]
set lines [split [read $log] \n]
close $log
set start [lsearch -glob $lines {*Final congestion report*}]
if {$start < 0} { error "global route log has no final congestion report" }
set usage [open $out/usage.txt w]
puts $usage [format "%-6s %10s %10s %8s %10s" layer resource demand usage overflow]
set found {}
foreach line [lrange $lines [expr {$start + 1}] end] {
  if {![regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
      -> layer resource demand percent horizontal vertical total]} continue
  puts $usage [format "%-6s %10d %10d %7.1f%% %10d" $layer $resource $demand $percent $total]
  lappend found $layer
  if {$layer eq "Total"} break
}
close $usage
foreach layer {M2 M3 M4 M5 Total} {
  if {$layer ni $found} { error "the global route's final report has no usage line for $layer" }
}
