# usage: $(PNR_RUN) checks/timing_budget.tcl, with the variables of timing_session.tcl and
# PART (groups or endpoints)

source [file join [file dirname [info script]] timing_session.tcl]

proc ps {value} { format %.1f $value }

# objects of a pattern list, each pattern matching at least one
proc objects {group kind patterns} {
  set found {}
  foreach pattern $patterns {
    switch $kind {
      ports { set matched [get_ports -quiet $pattern] }
      pins { set matched [get_pins -quiet $pattern] }
      cells { set matched [get_cells -quiet $pattern] }
      registers { set matched [get_cells -quiet -filter "is_sequential == 1" $pattern] }
    }
    if {![llength $matched]} { fail "$group: $kind pattern $pattern matches nothing" }
    lappend found {*}$matched
  }
  return $found
}

# The path delay counts from the clock arrival at the launching register or SRAM,
# so it holds the SRAM's clock-to-output time, and from the port's own arrival.
set falling {}
foreach pin [all_registers -fall_clock $clock -clock_pins] { dict set falling [get_full_name $pin] 1 }

proc launch_time {end} {
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} { return [get_property [lindex [get_property $end points] 0] arrival] }
  set clock_pins [get_pins -quiet -of_objects [get_property $start instance] -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} { fail "no single clock pin at [get_full_name $start]" }
  if {[dict exists $::falling [get_full_name $clock_pins]]} {
    return [get_property $clock_pins arrival_max_fall]
  }
  return [get_property $clock_pins arrival_max_rise]
}

# worst late path of a group: name, then kind and patterns for each of from, through and to
proc measure {group from through to} {
  set options {}
  foreach {option spec} [list -from $from -through $through -to $to] {
    if {[llength $spec]} { lappend options $option [objects $group {*}$spec] }
  }
  set ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { fail "$group: no path" }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  set arrival [get_property $worst arrival]
  set launch [launch_time $worst]

  # failing ends of the group and their total
  set failing [find_timing_paths {*}$options -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
  set tns 0.0
  foreach end $failing { set tns [expr {$tns + [get_property $end slack]}] }

  # A step between pins of one instance is a cell's delay, any other a wire's. The
  # path starts at the launching output, so its clock-to-output time is a cell's too.
  set points [get_property $worst points]
  set cell [expr {[get_property [lindex $points 0] arrival] - $launch}]
  set wire 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set from [get_property [lindex $points [expr {$index - 1}]] pin]
    set to [get_property [lindex $points $index] pin]
    set step [expr {[get_property [lindex $points $index] arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    if {![get_property $from is_port] && ![get_property $to is_port]
        && [get_full_name [get_property $from instance]] eq [get_full_name [get_property $to instance]]} {
      set cell [expr {$cell + $step}]
    } else {
      set wire [expr {$wire + $step}]
    }
  }
  note [format $::columns $::revision $::view $group \
    [ps [get_property $worst slack]] [llength $failing] [ps $tns] [ps $arrival] [ps [get_property $worst required]] \
    [ps [expr {$arrival - $launch}]] [ps $cell] [ps $wire] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

proc level_memories {levels} { lmap level $levels { string cat u_level $level .u_memory.u_macro } }
proc level_cells {levels} { lmap level $levels { string cat u_level $level .* } }
proc level_inputs {levels} {
  concat {*}[lmap level $levels { list u_level$level.u_memory.u_macro/addr_in* u_level$level.u_memory.u_macro/ce_in }]
}
set result_inputs {u_result.*.u_macro/addr_in* u_result.*.u_macro/ce_in}

if {$::env(PART) eq "groups"} {
  set columns "%-8s  %-6s  %-44s  %7s  %7s  %8s  %8s  %8s  %7s  %7s  %7s  %s  %s"
  note [format $columns revision view group slack failing tns arrival required path cells wires startpoint endpoint]
}

if {$::env(PART) eq "groups" && $view eq "slice"} {
  # groups inside the slice
  measure "level hop, first cycle, levels 0 to 6" \
    [list cells [level_memories {0 1 2 3 4 5 6}]] {} [list registers [level_cells {0 1 2 3 4 5 6}]]
  measure "level hop, first cycle, level 7" \
    [list cells [level_memories 7]] {} [list registers [level_cells 7]]
  measure "level hop, second cycle" \
    [list registers [level_cells {0 1 2 3 4 5 6 7}]] {} [list pins [concat [level_inputs {1 2 3 4 5 6 7}] $result_inputs]]
  measure "root index and epoch multiplexer" \
    {cells u_root.u_association.u_macro} {} {registers u_root.root_*}
  measure "selection, first cycle" \
    {cells {u_result.u_result0.u_macro u_result.u_result1.u_macro}} {} {registers u_select.candidate_*}
  measure "write data, falling-edge register to SRAM" \
    {registers {u_channel1.* u_channel2.*}} {} {pins */wd_in*}
  measure "write data, edge register to falling-edge" \
    {registers u_config.data*} {} {registers {u_channel1.* u_channel2.*}}

  # each level on its own
  foreach level {0 1 2 3 4 5 6 7} {
    measure "level $level, first cycle" [list cells [level_memories $level]] {} [list registers [level_cells $level]]
  }
  measure "root to level 0 address" {registers u_root.*} {} [list pins [level_inputs 0]]
  foreach level {0 1 2 3 4 5 6} {
    set next [expr {$level + 1}]
    measure "level $level, second cycle, to level $next" \
      [list registers [level_cells $level]] {} [list pins [level_inputs $next]]
  }
  measure "level 7, second cycle, to result memories" [list registers [level_cells 7]] {} [list pins $result_inputs]
} elseif {$::env(PART) eq "groups" && $view eq "flat"} {
  # groups across the slice edge
  measure "cfg bus, spine register to slice edge" \
    {registers {u_write_sched.cfg_bubble* u_write_sched.cfg_write* u_write_sched.bus_entry*}} \
    {pins u_slice*/cfg_*} {registers {u_slice*/u_config.* u_slice*/ready*}}
  measure "request inputs" {ports {req_valid[*] req_data[*]}} {} {}
  measure "req_ready outputs" {} {} {ports req_ready[*]}
  measure "response outputs" {} {} {ports {rsp_valid[*] rsp_data[*]}}

  # The slices' half-cycle paths lose the common-path credit of the top's tree here.
  measure "write data, falling-edge register to SRAM" \
    {registers {u_slice*/u_channel1.* u_slice*/u_channel2.*}} {} {pins u_slice*/*/wd_in*}

  # the request inputs that end in a slice
  measure "request inputs, to the slice edge" {ports {req_valid[*] req_data[*]}} {pins {u_slice*/req_valid u_slice*/req_data[*]}} {}
} elseif {$::env(PART) eq "endpoints"} {
  # worst endpoints, setup at the slow corner and hold at the fast one
  set delay [expr {$corner eq "FF" ? "min" : "max"}]
  set check [expr {$corner eq "FF" ? "hold" : "setup"}]
  set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
  if {[llength $ranked] < 5} { fail "only [llength $ranked] $check endpoints" }
  set columns "%-8s  %-6s  %-6s  %-5s  %4s  %7s  %8s  %8s  %s  %s"
  note [format $columns revision view corner check rank slack arrival required endpoint startpoint]
  set rank 0
  foreach entry [lrange $ranked 0 4] {
    set end [lindex $entry 1]
    note [format $columns $revision $view $corner $check [incr rank] \
      [ps [get_property $end slack]] [ps [get_property $end arrival]] [ps [get_property $end required]] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }
} else {
  fail "no $::env(PART) part for view $view"
}
puts [read [open $out]]
