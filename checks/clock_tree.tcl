# usage: $(PNR_RUN) checks/clock_tree.tcl, with the variables of timing_session.tcl

source [file join [file dirname [info script]] timing_session.tcl]

# figures of the timer, with the derates of the constraints
with_output_to_variable latency { report_clock_latency -clock clk -digits 1 }
if {![regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+source latency} $latency -> source_min source_max]} {
  fail "unparsed clock latency report: [string range $latency 0 200]"
}
set tool_skew {}
foreach check {setup hold} {
  if {[catch {with_output_to_variable text { report_clock_skew -$check -clock clk -digits 1 }} message]} {
    lappend tool_skew "$check did not run ($message)"
  } elseif {[regexp {(-?[\d.]+)\s+(setup|hold) skew} $text -> skew]} {
    lappend tool_skew "$check $skew"
  } else {
    fail "unparsed clock skew report: [string range $text 0 200]"
  }
}

# sinks
# A sink's arrival is taken midway between its early and late arrival, as the port
# budgets of the constraints take it, and a falling-edge register counts from the
# falling edge.
set falling {}
foreach pin [all_registers -fall_clock $clock -clock_pins] { dict set falling [get_full_name $pin] 1 }
set sinks [dict create flops {} rising_flops {} srams {} slices {}]
foreach pin [all_registers -clock $clock -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_property $pin instance] liberty_cell]
  if {[get_property $cell is_memory]} {
    set kind srams
  } elseif {[get_property $cell is_macro]} {
    set kind slices
  } else {
    set kind flops
  }
  set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at $name ($early, $late)"
  }
  set arrival [expr {($early + $late) / 2 - ($edge eq "fall" ? $period / 2.0 : 0)}]
  if {$arrival < 0 || $arrival > $period} { fail "clock arrival $arrival at $name is outside the period" }
  dict lappend sinks $kind [list $name $arrival]
  if {$kind eq "flops" && $edge eq "rise"} { dict lappend sinks rising_flops [list $name $arrival] }
}

# The top's own registers and those of the slices are also given apart, since the
# top's tree is balanced against the slice insertion delay.
switch $view {
  slice { set rows {flops rising_flops srams flops+srams} }
  top { set rows {flops slices} }
  flat { set rows {flops rising_flops srams flops+srams top_flops slice_flops} }
}
set needed [dict get {slice {flops srams} top {flops slices} flat {flops srams}} $view]
foreach kind $needed {
  if {![llength [dict get $sinks $kind]]} { fail "no $kind reached by clk" }
}

proc row {sinks kind} {
  switch $kind {
    flops+srams { return [concat [dict get $sinks flops] [dict get $sinks srams]] }
    top_flops { return [lsearch -all -inline -not -glob -index 0 [dict get $sinks flops] u_slice*] }
    slice_flops { return [lsearch -all -inline -glob -index 0 [dict get $sinks flops] u_slice*] }
    default { return [dict get $sinks $kind] }
  }
}

set columns "%-8s  %-6s  %-6s  %-13s  %6s  %7s  %7s  %7s  %6s  %s  %s"
note [format $columns revision view corner sinks count min mean max skew earliest latest]
foreach kind $rows {
  set entries [lsort -real -index 1 [row $sinks $kind]]
  if {![llength $entries]} { fail "no sinks in row $kind" }
  set times [lmap entry $entries { lindex $entry 1 }]
  set first [lindex $times 0]
  set last [lindex $times end]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  note [format $columns $revision $view $corner $kind [llength $times] [format %.1f $first] [format %.1f $mean] \
    [format %.1f $last] [format %.1f [expr {$last - $first}]] [lindex $entries 0 0] [lindex $entries end 0]]
}
note [format "%-8s  %-6s  %-6s  source latency %s to %s, report_clock_skew %s (derated, with uncertainty and CRPR)" \
  $revision $view $corner $source_min $source_max [join $tool_skew ", "]]
puts [read [open $out]]
