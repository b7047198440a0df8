# usage: sourced by clock_tree.tcl and timing_budget.tcl, with REVISION, VIEW (slice, top or flat),
# CORNER, LIBS, NETLISTS, DESIGN, SPEF, SLICE_SPEF (flat only), SDC_FILES and OUT

set revision $::env(REVISION)
set view $::env(VIEW)
set corner $::env(CORNER)
set label "$revision $view $corner"
set out $::env(OUT)
file mkdir [file dirname $out]
close [open $out w]

proc note {text} {
  set file [open $::out a]
  puts $file $text
  close $file
}

proc fail {message} {
  set line "FAIL $::label: $message"
  puts $line
  note $line
  exit 1
}

# inputs
set slice_spef [expr {$view eq "flat" ? $::env(SLICE_SPEF) : ""}]
foreach file [concat $::env(LIBS) $::env(NETLISTS) $::env(SPEF) $slice_spef $::env(SDC_FILES)] {
  if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}

# one corner's libraries only
# A library of another corner stops the session, because with several corners
# loaded the timer can mix their clock latencies.
foreach lib $::env(LIBS) {
  if {[regexp {_(SS|TT|FF)(_|\.)} [file tail $lib] -> found] && $found ne $corner} {
    fail "library $lib is not of corner $corner"
  }
  if {[catch {read_liberty $lib} message]} { fail "library $lib did not load: $message" }
}

# netlists
foreach netlist $::env(NETLISTS) {
  if {[catch {read_verilog $netlist} message]} { fail "netlist $netlist did not load: $message" }
}
if {[catch {link_design -no_black_boxes $::env(DESIGN)} linked] || !$linked} {
  fail "$::env(DESIGN) does not link, a cell has no library ($linked)"
}

# parasitics of each level
if {[catch {read_spef $::env(SPEF)} message]} { fail "parasitics $::env(SPEF) did not load: $message" }
if {$view eq "flat"} {
  set slices [get_cells -quiet u_slice*]
  if {![llength $slices]} { fail "no slice instances (u_slice*) in $::env(DESIGN)" }
  foreach slice $slices {
    if {[catch {read_spef -path [get_full_name $slice] $slice_spef} message]} {
      fail "parasitics $slice_spef did not load for [get_full_name $slice]: $message"
    }
  }
}

# constraints, read after the parasitics so that the port budgets count from the
# mean clock arrival of the extracted tree
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  if {[catch {read_sdc $sdc} message]} { fail "constraints $sdc did not load: $message" }
}
set clock [get_clocks -quiet clk]
if {![llength $clock]} { fail "the constraints define no clock clk" }
set_propagated_clock [all_clocks]
set period [get_property $clock period]

# The top's constraints carry no derate for the typical-only SRAM views, so the flat
# design takes the slice's own.
if {$view eq "flat"} {
  set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64 */fakeram7_64x21}]
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late 1.10 -cell_delay $srams
  set_timing_derate -early 1.10 -cell_check $srams
  set_timing_derate -late 1.10 -cell_check $srams
}

# annotation
# Only drivers that nothing reads may lack parasitics, which are the unused SRAM
# outputs.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unparsed annotation report: [string range $annotation 0 200]"
}
if {$partial} { fail "$partial drivers are only partly annotated" }
set unloaded 0
set clock_nets {}
set data_nets {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {![llength $pin]} { fail "unannotated driver $name is not a pin of the design" }
  if {[llength [get_property $pin clocks]]} {
    lappend clock_nets $name
  } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
    lappend data_nets $name
  } else {
    incr unloaded
  }
}
if {[llength $clock_nets] + [llength $data_nets] + $unloaded != $unannotated} {
  fail "the annotation report lists [expr {[llength $clock_nets] + [llength $data_nets] + $unloaded}] of $unannotated unannotated drivers"
}
if {[llength $clock_nets]} {
  fail "[llength $clock_nets] unannotated clock nets, driven by [lrange $clock_nets 0 2]"
}
if {[llength $data_nets]} {
  fail "[llength $data_nets] unannotated nets, driven by [lrange $data_nets 0 2]"
}

set read "netlists [join $::env(NETLISTS) {, }]; parasitics $::env(SPEF)"
if {$view eq "flat"} { append read ", $slice_spef on each of [llength $slices] slices" }
append read "; constraints [join $::env(SDC_FILES) {, }]; [llength $::env(LIBS)] $corner libraries"
note [format "# %s: %s; clk %.0f ps; %d unloaded drivers without parasitics" $label $read $period $unloaded]
