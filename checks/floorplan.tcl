# usage: openroad -exit checks/floorplan.tcl, with LEVEL (slice or top), DEF and LEFS,
# and RULES=compact for the compact derivative's outline, columns and window

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} { puts "ok   $message" }

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
puts "die [format %.2f [expr {$die_x1 - $die_x0}]] x [format %.2f [expr {$die_y1 - $die_y0}]] um"

proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc pin_boxes {} {
  set result {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend result [list [$bterm getName] [[$shape getTechLayer] getName] \
          [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
      }
    }
  }
  return $result
}

proc layer_index {name} { scan [string range $name 1 end] %d number; return $number }

proc pin_edge {x0 y0 x1 y1} {
  global die_x0 die_y0 die_x1 die_y1
  if {abs($y1 - $die_y1) < 0.5} { return north }
  if {abs($y0 - $die_y0) < 0.5} { return south }
  if {abs($x0 - $die_x0) < 0.5} { return west }
  if {abs($x1 - $die_x1) < 0.5} { return east }
  return inside
}

# top layer of every pin
proc column_order {a b} {
  lassign [split $a /] xa fa
  lassign [split $b /] xb fb
  if {$xa != $xb} { return [expr {$xa < $xb ? -1 : 1}] }
  return [expr {$fa eq "west" ? -1 : 1}]
}

set top_layer [expr {$::env(LEVEL) eq "slice" ? 5 : 7}]
set high 0
foreach pin [pin_boxes] {
  if {[layer_index [lindex $pin 1]] > $top_layer} { incr high }
}
if {$high} { fail "$high pin shapes above M$top_layer" } else { pass "pins on M$top_layer or below" }

if {$::env(LEVEL) eq "slice"} {

  # macro columns
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {[llength $macros] != 12} { fail "[llength $macros] macros, 12 expected" } else { pass "12 macros" }
  set columns {}
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set orient [$inst getOrient]
    # fakeram pins stand on the west edge in R0 (N), so a mirrored macro faces east
    set facing [expr {$orient eq "MY" ? "east" : ($orient eq "R0" ? "west" : "none")}]
    if {$facing eq "none"} { fail "[$inst getName] is $orient, only R0 and MY are planned" }
    # a column is the line of its macros' back edges
    set back [expr {$facing eq "east" ? $x0 : $x1}]
    dict lappend columns [format %.1f $back]/$facing [list [$inst getName] $facing $x0 $x1]
  }
  if {[dict size $columns] != 4} {
    fail "macros stand in [dict size $columns] columns, 4 planned"
  } else {
    set lefts [lsort -command column_order [dict keys $columns]]
    set expected {east west east west}
    foreach left $lefts facing $expected {
      foreach macro [dict get $columns $left] {
        if {[lindex $macro 1] ne $facing} { fail "[lindex $macro 0] faces [lindex $macro 1], its column faces $facing" }
      }
    }
    set first [lindex [dict get $columns [lindex $lefts 0]] 0]
    set last [lindex [dict get $columns [lindex $lefts 3]] 0]
    if {abs([lindex $first 2] - $die_x0) > 0.5} { fail "west column is not on the west edge" }
    if {abs([lindex $last 3] - $die_x1) > 0.5} { fail "east column is not on the east edge" }
    pass "columns [join $lefts {, }], pin edges facing the two channels"
  }

  # straps clear of the pin edges
  # An M5 strap within 0.15 um of an sram's pin edge puts its M4 to M5 vias
  # beside the ends of the pin wires, closer than M4's spacing.
  set straps {}
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} { fail "no $supply net" ; continue }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} { continue }
        lappend straps [list [um [$shape xMin]] [um [$shape xMax]]]
      }
    }
  }
  set straps [lsort -unique $straps]
  if {![llength $straps]} { fail "no M5 strap" }
  set crowded 0
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set edge [expr {[$inst getOrient] eq "MY" ? $x1 : $x0}]
    foreach strap $straps {
      lassign $strap left right
      if {$edge > $left - 0.15 && $edge < $right + 0.15} {
        fail "M5 strap at [format %.3f $left] to [format %.3f $right] um within 0.15 um of the pin edge of [$inst getName] at [format %.3f $edge] um"
        incr crowded
      }
    }
  }
  if {!$crowded} { pass "[llength $straps] M5 straps, each at least 0.15 um from every sram pin edge" }

  # pin sides
  set middle [expr {($die_x0 + $die_x1) / 2.0}]
  foreach pin [pin_boxes] {
    lassign $pin name layer x0 y0 x1 y1
    set edge [pin_edge $x0 $y0 $x1 $y1]
    set center [expr {($x0 + $x1) / 2.0}]
    if {[string match req_* $name]} {
      set want north
      if {$center > $middle} { fail "$name stands east of the middle, over channel 2" }
    } elseif {[string match rsp_* $name]} {
      set want north
      if {$center < $middle} { fail "$name stands west of the middle, over channel 1" }
    } else {
      set want south
    }
    if {$edge ne $want} { fail "$name on the $edge edge, $want planned" }
  }
  pass "pin sides checked"

  # starting utilization
  # The outline is set at 53% from the synthesized cells, and placement repair may
  # add a few points, so a placed figure outside 52.5 to 60% means another start.
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set figure "utilization [format %.1f $utilization]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2)"
  lassign [expr {[info exists ::env(RULES)] && $::env(RULES) eq "compact" ? {58.5 65.0} : {52.5 60.0}}] low high
  if {$utilization < $low || $utilization > $high} { fail "$figure, $low to $high% planned" } else { pass $figure }

  # compact outline and columns
  # Every column hangs from the north edge in its planned order, the channels
  # keep their planned widths and the corridor its height, within the die-area goal.
  if {[info exists ::env(RULES)] && $::env(RULES) eq "compact"} {
    set area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
    if {$area > 16750.0} { fail "die [format %.1f $area] um2, 16,750 um2 at most" } else { pass "die [format %.1f $area] um2" }
    set planned {
      {u_level0.* u_level2.* u_level4.*}
      {u_root.u_association.* u_level1.* u_level3.* u_level5.*}
      {u_result.u_propagation.* u_result.u_result0.* u_level6.*}
      {u_result.u_result1.* u_level7.*}
    }
    set stacks {}
    foreach inst $macros {
      lassign [box_of $inst] x0 y0 x1 y1
      lappend stacks [list [$inst getName] $x0 $y0 $x1 $y1]
    }
    # column B's macros stand 1 um apart, the others two M4 tracks
    set spacing {0.2 1.1 0.2 0.2}
    set column 0
    set bottoms {}
    foreach patterns $planned {
      set top $die_y1
      set previous ""
      foreach pattern $patterns {
        set found [lsearch -inline -glob -index 0 $stacks $pattern]
        if {$found eq ""} { fail "no macro matches $pattern" ; continue }
        lassign $found name x0 y0 x1 y1
        set allowed [expr {$previous eq "" ? 0.2 : [lindex $spacing $column]}]
        if {$top - $y1 > $allowed} { fail "$name stands [format %.3f [expr {$top - $y1}]] um below [expr {$previous eq "" ? "the north edge" : $previous}], [format %.1f $allowed] um at most in its column" }
        set top $y0
        set previous $name
        lappend column_x($column) $x0 $x1
      }
      lappend bottoms $top
      incr column
    }
    if {[array size column_x] == 4} {
      set channel1 [expr {[tcl::mathfunc::min {*}$column_x(1)] - [tcl::mathfunc::max {*}$column_x(0)]}]
      set channel2 [expr {[tcl::mathfunc::min {*}$column_x(3)] - [tcl::mathfunc::max {*}$column_x(2)]}]
      foreach name {channel1 channel2} width [list $channel1 $channel2] planned {17.4 15.728} {
        if {abs($width - $planned) > 0.05} { fail "$name [format %.3f $width] um, $planned um planned" } else { pass "$name [format %.3f $width] um" }
      }
      set corridor [expr {[tcl::mathfunc::min {*}$bottoms] - $die_y0}]
      if {$corridor < 19.4} { fail "corridor [format %.2f $corridor] um, 19.4 um at least" } else { pass "corridor [format %.2f $corridor] um" }
    }
  }

  # scan flops
  set plain 0
  set scan 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr scan } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} { incr plain }
  }
  if {$plain} { fail "$plain flops or latches have no scan twin" } else { pass "$scan scan flops, no plain flop" }

  # scan enable through its buffer tree
  # Repair builds the tree of buffers and inverter pairs, so an enable counts only
  # when an even number of inverters stands between it and the port.
  set scan_en_loads 0
  set pending [list [list [$block findNet scan_en] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set next [expr {[string match INV* $master] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $next] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* $master] && $parity == 0} {
        incr scan_en_loads
      }
    }
  }
  if {$scan_en_loads < $scan} { fail "scan_en reaches $scan_en_loads of $scan scan enables" } else { pass "scan_en reaches every scan enable" }
}

if {$::env(LEVEL) eq "top"} {

  # slice rows
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "merino_slice"} { lappend slices $inst }
  }
  if {[llength $slices] != 8} { fail "[llength $slices] slices, 8 expected" }
  set middle_y [expr {($die_y0 + $die_y1) / 2.0}]
  foreach inst $slices {
    lassign [box_of $inst] x0 y0 x1 y1
    set name [$inst getName]
    regexp {u_slice([0-7])} $name -> index
    set row [expr {$index < 4 ? "north" : "south"}]
    set want [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} { fail "$name is [$inst getOrient], $want planned" }
    if {($row eq "north") != ($y0 > $middle_y)} { fail "$name stands in the wrong row" }
    set place($index) [list $x0 $y0 $x1 $y1]
  }
  if {[array size place] == 8} {
    set widest 0.0
    foreach row {{0 1 2 3} {4 5 6 7}} {
      foreach left [lrange $row 0 2] right [lrange $row 1 3] {
        set gap [expr {[lindex $place($right) 0] - [lindex $place($left) 2]}]
        if {$gap > $widest} { set widest $gap }
        if {$gap < 0} { fail "u_slice$left and u_slice$right overlap" }
      }
    }
    foreach north {0 1 2 3} south {4 5 6 7} {
      set gap [expr {[lindex $place($north) 1] - [lindex $place($south) 3]}]
      if {$gap > $widest} { set widest $gap }
    }
    if {$widest > 12.0} { fail "widest channel [format %.2f $widest] um, 12 um at most" } else { pass "widest channel [format %.2f $widest] um" }
  }

  # compact die-area goal
  if {[info exists ::env(RULES)] && $::env(RULES) eq "compact"} {
    set area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
    if {$area > 168000.0} { fail "die [format %.0f $area] um2, 168,000 um2 at most" } else { pass "die [format %.0f $area] um2" }
  }

  # keep-out
  set keepout_x1 [expr {$die_x0 + 30.0}]
  set keepout_y1 [expr {$die_y0 + 30.0}]
  set inside 0
  foreach inst [$block getInsts] {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < $keepout_x1 - 0.001 && $y0 < $keepout_y1 - 0.001} { incr inside }
  }
  if {$inside} { fail "$inside instances in the 30 x 30 um keep-out" } else { pass "keep-out holds no instance" }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $die_x0 + 0.001 && [um [$box yMin]] <= $die_y0 + 0.001 && [um [$box xMax]] >= $keepout_x1 - 0.001 && [um [$box yMax]] >= $keepout_y1 - 0.001} { set blocked 1 }
  }
  if {!$blocked} { fail "no placement blockage covers the keep-out" } else { pass "placement blockage covers the keep-out" }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] <= $die_x0 + 0.001 && [um [$box yMin]] <= $die_y0 + 0.001 && [um [$box xMax]] >= $keepout_x1 - 0.001 && [um [$box yMax]] >= $keepout_y1 - 0.001} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {[lsearch $layers $layer] < 0} { fail "no routing blockage on $layer over the keep-out" }
  }
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[um [$wire xMin]] < $keepout_x1 - 0.001 && [um [$wire yMin]] < $keepout_y1 - 0.001} { incr shapes }
      }
    }
  }
  if {$shapes} { fail "$shapes grid shapes in the keep-out" } else { pass "keep-out holds no grid shape" }

  # pin sides per pipeline
  foreach pin [pin_boxes] {
    lassign $pin name layer x0 y0 x1 y1
    set edge [pin_edge $x0 $y0 $x1 $y1]
    set pipeline -1
    if {[regexp {^(req_valid|req_ready|rsp_valid)\[([0-9]+)\]$} $name -> port bit]} { set pipeline $bit }
    if {[regexp {^req_data\[([0-9]+)\]$} $name -> bit]} { set pipeline [expr {$bit / 56}] }
    if {[regexp {^rsp_data\[([0-9]+)\]$} $name -> bit]} { set pipeline [expr {$bit / 24}] }
    if {$pipeline < 0} { continue }
    set want [expr {$pipeline < 4 ? "north" : "south"}]
    if {$edge ne $want} { fail "$name on the $edge edge, $want planned" ; continue }
    if {[info exists place($pipeline)]} {
      set center [expr {($x0 + $x1) / 2.0}]
      if {$center < [lindex $place($pipeline) 0] || $center > [lindex $place($pipeline) 2]} {
        fail "$name stands outside the span of u_slice$pipeline"
      }
    }
  }
  pass "pipeline pins checked"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
