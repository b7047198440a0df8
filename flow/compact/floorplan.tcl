# floorplan of the compact slice
# The outline is set by its settings, not by a starting utilization: macro
# columns with their orientations, the two channel widths, the corridor along
# the inner edge and the macros that stand in it. The grid, pins and scan flops
# come from the slice's own scripts, which serve this outline unchanged.
set scripts $::env(SLICE_SCRIPTS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# columns, channel, corridor and corridor_macros
source $::env(FLOORPLAN_SETTINGS)

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macro pattern $pattern matches [llength $found] macros" }
  return [lindex $found 0]
}
proc microns {length} { expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc master_size {pattern} {
  set master [[find_macro $pattern] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# Stacked macros stand two M4 tracks apart, as in the standard slice, and every
# macro origin stays on the M4 track pitch so that its M4 pins meet the tracks.
set row_height 0.270
set site_width 0.054
set track 0.048
set stack_gap [expr {2 * $track}]
set column_width [lindex [master_size u_level0.*] 0]
# a column shorter than the tallest may spread its macros, {column gap} in column_gaps
if {![info exists column_gaps]} { set column_gaps {} }
proc column_gap {column} {
  global column_gaps stack_gap
  expr {[dict exists $column_gaps $column] ? [dict get $column_gaps $column] : $stack_gap}
}
set tallest 0.0
set placed_patterns {}
set column 0
foreach {orientation patterns} $columns {
  set gap [column_gap $column]
  set height [expr {-$gap}]
  foreach pattern $patterns {
    set height [expr {$height + [lindex [master_size $pattern] 1] + $gap}]
    lappend placed_patterns $pattern
  }
  set tallest [expr {max($tallest, $height)}]
  incr column
}
# Channel 2 takes what channel 1 leaves of the width, so both may differ.
set die_height [expr {ceil(($tallest + $corridor) / $row_height - 1e-6) * $row_height}]
if {![info exists channels]} { set channels [list $channel $channel] }
set die_width [expr {round((4 * $column_width + [lindex $channels 0] + [lindex $channels 1]) / $site_width) * $site_width}]
set channel [lindex $channels 0]
set channel2 [expr {$die_width - 4 * $column_width - $channel}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t

# no rows along the north and south edges, so that rails and their via stacks
# stay inside the die
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == [[$block getDieArea] yMax]} { odb::dbRow_destroy $row }
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros: each column hangs from the north edge
set column_x [list 0.0 [expr {$column_width + $channel}] [expr {2 * $column_width + $channel}] \
  [expr {$die_width - $column_width}]]
set column 0
foreach {orientation patterns} $columns {
  set top $die_height
  foreach pattern $patterns {
    set macro [find_macro $pattern]
    lassign [master_size $pattern] width height
    set y [expr {floor(($top - $height) / $track + 1e-6) * $track}]
    # a narrow macro stands back from its pin edge, so the room beside it joins the channel
    set x [lindex $column_x $column]
    if {$orientation eq "R0"} { set x [expr {$x + $column_width - $width}] }
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
    $macro setPlacementStatus FIRM
    set top [expr {$y - [column_gap $column]}]
  }
  incr column
}

# corridor macros stand on the south edge under a column, one M4 track up
foreach entry $corridor_macros {
  lassign $entry pattern orientation column
  set macro [find_macro $pattern]
  lassign [master_size $pattern] width height
  set x [lindex $column_x $column]
  if {$orientation eq "R0"} { set x [expr {$x + $column_width - $width}] }
  place_macro -macro_name [$macro getName] -location [list $x $track] -orientation $orientation -exact
  $macro setPlacementStatus FIRM
  lappend placed_patterns $pattern
}
if {[llength $placed_patterns] != $macros} { error "[llength $placed_patterns] of $macros macros placed" }

# placement blockages at macro corners, each {pattern x y width height} with x and y
# from the macro's southwest corner, for the pin escapes that global routing finds short
set corner_keepouts [expr {[info exists corner_blockages] ? $corner_blockages : {}}]
foreach entry $corner_keepouts {
  lassign $entry pattern dx dy width height
  set box [[find_macro $pattern] getBBox]
  set x0 [expr {[microns [$box xMin]] + $dx}]
  set y0 [expr {[microns [$box yMin]] + $dy}]
  create_blockage -soft -region [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

# rows and taps, with the standard slice's margins beside the pin edges
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.08

source $scripts/pdn.tcl
source $scripts/pins.tcl
source $scripts/scan_swap.tcl

# report
set placed_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match SDF* [$master getName]]} { incr flops }
}
set report [open $::env(REPORTS_DIR)/2_floorplan.txt w]
puts $report [format "outline %.3f x %.3f um, %.1f um2, tallest column %.2f um, corridor %.2f um, channels %.3f and %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $tallest [expr {$die_height - $tallest}] $channel $channel2]
puts $report [format "synthesized cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($die_width * $die_height)}]]
puts $report [format "with scan flops and taps %.1f um2, utilization %.1f%%, %d scan flops" \
  $placed_area [expr {100 * ($placed_area + $macro_area) / ($die_width * $die_height)}] $flops]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-32s %-16s %s %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_db $::env(RESULTS_DIR)/2_floorplan.odb
