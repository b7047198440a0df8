set label $::env(CHECK_LABEL)
set design $::env(DESIGN_NAME)

proc result {passed item text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $::label $item: $text"
}

# views of one corner
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# The SDC is run first in an interpreter that knows the SDC commands and object
# queries alone, with no variables, so that a source, a variable or a procedure
# call stops it even where this machine has the file or the procedure.
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_disable_timing set_timing_derate set_load set_driving_cell set_input_transition
  set_max_transition set_max_capacitance set_max_fanout set_units
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set queries {}

proc record_query {kind args} {
  foreach word $args {
    if {![string match -* $word]} {
      foreach pattern $word { lappend ::queries $kind $pattern }
    }
  }
  return $kind
}

# Settings such as tcl_precision can't be unset, so reading them is refused.
proc refuse_variable {name args} { error "variable $name" }
set sandbox [interp create -safe]
foreach name [$sandbox eval info globals] {
  if {[catch {$sandbox eval [list unset $name]}]} {
    $sandbox eval [list trace add variable $name read [list refuse_variable $name]]
  }
}
foreach command [$sandbox eval info commands] { $sandbox hide $command }
interp alias $sandbox refuse_variable {} refuse_variable
foreach command $sdc_commands { interp alias $sandbox $command {} list }
foreach command $sdc_queries { interp alias $sandbox $command {} record_query $command }
foreach command {all_inputs all_outputs all_clocks all_registers} { interp alias $sandbox $command {} list }

set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set command ""
set start 1
set number 0
set stopped ""
foreach line $lines {
  incr number
  append command $line \n
  if {[regexp {\\$} $line] || ![info complete $command]} continue
  if {[catch {$sandbox eval $command} message]} {
    set stopped "line $start does not stand alone: $message"
    break
  }
  set command ""
  set start [expr {$number + 1}]
}
if {$stopped eq "" && [string trim $command] ne ""} { set stopped "line $start starts a command that never ends" }
if {$stopped ne ""} {
  result 0 sdc $stopped
} else {
  result 1 sdc "[llength $lines] lines of SDC commands, with no source, variable or procedure"
}
interp delete $sandbox

# constraints as read by the timer
read_sdc $::env(SDC)

set missing {}
foreach {kind pattern} $queries {
  if {![llength [$kind -quiet $pattern]]} { lappend missing "$kind $pattern" }
}
set names [expr {[llength $queries] / 2}]
if {[llength $missing]} {
  result 0 objects "[llength $missing] of $names names match nothing: [lrange $missing 0 4]"
} else {
  result 1 objects "all $names names match ports, pins, clocks or library cells of the design"
}

set clock [get_clocks -quiet clk]
if {![llength $clock]} {
  result 0 period "no clock clk"
} else {
  set period [get_property $clock period]
  result [expr {abs($period - $::env(PERIOD)) < 0.001}] period "clk at [format %.1f $period] ps, $::env(PERIOD) ps expected"
}

# parasitics of every loaded net
# A driver whose net has no load has no wire, so it has no parasitics either.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set unannotated {}
set partial {}
set target unannotated
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially} $name]} { set target partial }
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {$target eq "unannotated" && [llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
    # a spare's open output has no net, and the query gives NULL for it
    if {![llength $net] || $net eq "NULL"} { incr unloaded; continue }
    set terminals [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$terminals < 2} { incr unloaded; continue }
  }
  lappend $target $name
}
if {[llength $unannotated] || [llength $partial]} {
  result 0 parasitics "[llength $unannotated] loaded drivers without and [llength $partial] with part of their parasitics: [lrange [concat $unannotated $partial] 0 4]"
} else {
  result 1 parasitics "every loaded net annotated, $unloaded drivers of unloaded nets without"
}

# constraint gaps
with_output_to_variable setup { check_setup -verbose }
set setup [string trim $setup]
if {$setup ne ""} {
  result 0 constraints "check_setup: [lindex [split $setup \n] 0]"
} else {
  result 1 constraints "check_setup clean"
}

# timed paths
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack > 1e29 || $hold_slack > 1e29} {
  result 0 paths "no setup or no hold path"
} else {
  result 1 paths "worst setup slack [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
}

# The SDC was written in a session of this corner, which kept these slacks of the
# project's own constraints.
if {[info exists ::env(REFERENCE)]} {
  set file [open $::env(REFERENCE)]
  set reference [read $file]
  close $file
  set measured [dict create setup $setup_slack hold $hold_slack tns [sta::total_negative_slack -max]]
  set differences {}
  dict for {name value} $reference {
    if {abs([dict get $measured $name] - $value) > 0.01} {
      lappend differences "$name [format %.2f [dict get $measured $name]] against $value"
    }
  }
  if {[llength $differences]} {
    result 0 slacks "differ from the project constraints': [join $differences {, }]"
  } else {
    result 1 slacks "equal to the project constraints' ([join [dict keys $reference] {, }])"
  }
}

# own timing view against the netlist
if {[info exists ::env(LEVEL_LIB)]} {
  read_liberty $::env(LEVEL_LIB)
  set cells [get_lib_cells -quiet */$design]
  set ports {}
  foreach port [get_ports *] { dict set ports [get_full_name $port] [get_property $port direction] }
  set pins {}
  foreach pin [get_lib_pins -quiet */$design/*] { dict set pins [get_full_name $pin] [get_property $pin direction] }
  set differences {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend differences "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend differences "$name [dict get $pins $name] against $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} { lappend differences "$name not a port" }
  }
  set item "[file tail $::env(LEVEL_LIB)] pins"
  if {[llength $cells] != 1} {
    result 0 $item "[llength $cells] cells named $design"
  } elseif {[llength $differences]} {
    result 0 $item "[llength $differences] differences from the netlist's ports: [lrange $differences 0 4]"
  } else {
    result 1 $item "[dict size $pins] pins equal to the netlist's ports in name and direction"
  }
}

puts "read check finished"
