set scripts [file dirname [info script]]

# design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# macro columns from west to east, each listed from the outer (north) edge inwards
# Channel 1 runs between the first two columns and channel 2 between the last two,
# so every column turns its pin edge to a channel.
set columns {
  MY {u_level0.* u_level2.* u_level4.*}
  R0 {u_root.u_association.* u_level1.* u_level3.* u_level5.*}
  MY {u_result.u_propagation.* u_result.u_result0.* u_level6.*}
  R0 {u_result.u_result1.* u_level7.*}
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "macro pattern $pattern matches [llength $found] macros" }
  return [lindex $found 0]
}

proc microns {length} { expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The height is the tallest column over a corridor of 72 rows along the south edge,
# which holds the configuration registers and the hop from level 5 to level 6. The
# width follows from the starting utilization, so the channels take what the cells add.
set utilization 0.53
set corridor 19.4
set row_height 0.270
set site_width 0.054
# Stacked macros stand two M4 tracks apart. A pin 48 nm from a macro's edge is
# otherwise too close to the wide obstruction of the macro that abuts it.
set track 0.048
set stack_gap [expr {2 * $track}]
set tallest 0.0
foreach {orientation patterns} $columns {
  set height [expr {-$stack_gap}]
  foreach pattern $patterns {
    set height [expr {$height + [microns [[[find_macro $pattern] getMaster] getHeight]] + $stack_gap}]
  }
  set tallest [expr {max($tallest, $height)}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {ceil(($tallest + $corridor) / $row_height) * $row_height}]
set die_width [expr {ceil($core_area / $die_height / $site_width) * $site_width}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t

# no rows along the north and south edges
# The rails of rows on the die's edge, and the via stacks from them to the M5
# straps, reached up to 23 nm past it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == [[$block getDieArea] yMax]} { odb::dbRow_destroy $row }
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros
# Each column hangs from the north edge. Macro origins stay on the M4 track pitch so
# that the pins, all on M4 at one edge, meet the routing tracks.
set column_width [microns [[[find_macro u_level0.*] getMaster] getWidth]]
set channel [expr {($die_width - 4 * $column_width) / 2}]
set column_x [list 0.0 [expr {$column_width + $channel}] [expr {2 * $column_width + $channel}] \
  [expr {$die_width - $column_width}]]
set column 0
foreach {orientation patterns} $columns {
  set top $die_height
  foreach pattern $patterns {
    set macro [find_macro $pattern]
    set width [microns [[$macro getMaster] getWidth]]
    set height [microns [[$macro getMaster] getHeight]]
    set y [expr {floor(($top - $height) / $track + 1e-6) * $track}]
    # a narrow macro stands back from its pin edge, so the room beside it joins the channel
    set x [lindex $column_x $column]
    if {$orientation eq "R0"} { set x [expr {$x + $column_width - $width}] }
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
    $macro setPlacementStatus FIRM
    set top [expr {$y - $stack_gap}]
  }
  incr column
}

# rows and taps
# A margin of one micron beside the pin edges keeps the hold buffers of the sram
# inputs close to their pins.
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
puts $report [format "outline %.3f x %.3f um, corridor %.2f um, channels %.2f um" \
  $die_width $die_height [expr {$die_height - $tallest}] $channel]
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
