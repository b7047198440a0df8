source $::env(SUMMARY)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(SPARE_IN)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set out $::env(SPARE_OUT)
file mkdir $out

# start on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/start.spef
read_spef -corner slow $out/start.spef
read_spef -corner fast $out/start.spef
write_summary $out/start.txt

# spare_kinds, spare_targets and spare_tie_fanout
source $::env(SPARE_SETTINGS)

# row runs of fill and decap
# A run is a chain of abutting spacer cells. Spares replace spacers only, so no
# gap without fill and no other cell is ever used.
set spacers {}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax] [$box dy] [[$row getSite] getWidth]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend spacers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc row_runs {cells} {
  set runs {}
  set start ""
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x1 x2
    if {$start ne "" && $x1 == $end} {
      set end $x2
      continue
    }
    if {$start ne ""} { lappend runs [list $start $end] }
    set start $x1
    set end $x2
  }
  if {$start ne ""} { lappend runs [list $start $end] }
  return $runs
}

proc kind_width {kind} {
  global db
  set width 0
  foreach cell [spare_sequence $kind] {
    incr width [[$db findMaster [lindex $cell 0]] getWidth]
  }
  return $width
}

# the cells of one cluster in row order, a tie cell ahead of the gates it feeds
proc spare_sequence {kind} {
  global db spare_kinds spare_tie_fanout spare_tie
  set sequence {}
  set load $spare_tie_fanout
  foreach gate [dict get $spare_kinds $kind] {
    lassign $gate master_name suffix
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inputs 0
    foreach term [$master getMTerms] {
      if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} { incr inputs }
    }
    if {$load + $inputs > $spare_tie_fanout} {
      lappend sequence [list $spare_tie tie]
      set load 0
    }
    incr load $inputs
    lappend sequence [list $master_name $suffix]
  }
  return $sequence
}

# choose the window nearest each target
set windows {}
set used {}
foreach target $spare_targets {
  lassign $target cluster kind x_um y_um region
  set width [kind_width $kind]
  set tx [expr {round($x_um * $microns)}]
  set ty [expr {round($y_um * $microns)}]
  if {$region eq ""} {
    set core [$block getCoreArea]
    set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  } else {
    set region [lmap value $region { expr {round($value * $microns)} }]
  }
  lassign $region region_x1 region_y1 region_x2 region_y2
  set best ""
  dict for {y cells} $spacers {
    if {![dict exists $rows $y]} continue
    lassign [dict get $rows $y] orient row_x1 row_x2 height site
    if {$y < $region_y1 || $y + $height > $region_y2} continue
    set dy [expr {abs($y + $height / 2 - $ty)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    foreach run [row_runs $cells] {
      lassign $run x1 x2
      if {$x1 < $region_x1} { set x1 [expr {$x1 + (($region_x1 - $x1 + $site - 1) / $site) * $site}] }
      if {$x2 > $region_x2} { set x2 $region_x2 }
      if {$x2 - $x1 < $width} continue
      set x [expr {$tx - $width / 2}]
      if {$x < $x1} { set x $x1 }
      if {$x + $width > $x2} { set x [expr {$x2 - $width}] }
      set x [expr {$x1 + (($x - $x1) / $site) * $site}]
      if {[dict exists $used "$y $x"]} continue
      set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $x $orient] }
    }
  }
  if {$best eq ""} { error "no run of spacers for cluster $cluster" }
  lassign $best cost y x orient
  dict set used "$y $x" 1
  lappend windows [list $cluster $kind $y $x [expr {$x + $width}] $orient $tx $ty]
}

# spacers under each window give way
set removed {}
set extents {}
foreach window $windows {
  lassign $window cluster kind y x1 x2
  set low $x1
  set high $x2
  set kept {}
  foreach cell [dict get $spacers $y] {
    lassign $cell cell_x1 cell_x2 inst
    if {$cell_x2 > $x1 && $cell_x1 < $x2} {
      lappend removed [list [$inst getName] [[$inst getMaster] getName] $cell_x1 $y]
      if {$cell_x1 < $low} { set low $cell_x1 }
      if {$cell_x2 > $high} { set high $cell_x2 }
      odb::dbInst_destroy $inst
    } else {
      lappend kept $cell
    }
  }
  dict set spacers $y $kept
  lappend extents [list $y $low $high]
}

# spares and their tie cells, inputs tied low
set spares {}
set tie_nets {}
foreach window $windows {
  lassign $window cluster kind y x1 x2 orient
  set x $x1
  set tie_net ""
  set tie_count 0
  foreach cell [spare_sequence $kind] {
    lassign $cell master_name suffix
    set master [$db findMaster $master_name]
    if {$suffix eq "tie"} {
      set name [format "spare_%s_tie%d" $cluster $tie_count]
      incr tie_count
    } else {
      set name "spare_${cluster}_$suffix"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    if {$suffix eq "tie"} {
      set tie_net [odb::dbNet_create $block [format "spare_%s_low%d" $cluster [expr {$tie_count - 1}]]]
      $tie_net setSigType SIGNAL
      [$inst findITerm $spare_tie_pin] connect $tie_net
      lappend tie_nets $tie_net
    } else {
      foreach pin [$inst getITerms] {
        set term [$pin getMTerm]
        if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} { $pin connect $tie_net }
      }
    }
    lappend spares [list $name $master_name $cluster $kind [expr {double($x - [$master getWidth]) / $microns}] \
      [expr {double($y) / $microns}]]
  }
}
global_connect

# the gaps left at the windows' ends take fill again
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
filler_placement {DECAPx10_* DECAPx6_* DECAPx4_* DECAPx2_* DECAPx1_* FILLER_* FILLERxp5_*}
global_connect
set refilled {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set box [$inst getBBox]
  set inside 0
  foreach extent $extents {
    lassign $extent y low high
    if {[$box yMin] == $y && [$box xMin] >= $low && [$box xMax] <= $high} { set inside 1 }
  }
  if {!$inside} { error "fill [$inst getName] stands outside every window" }
  lappend refilled [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}
check_placement -verbose

# spares are kept from every repair
foreach spare $spares { [$block findInst [lindex $spare 0]] setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }

# distance from each logic cell in the spare regions to its nearest cluster
set regions {}
foreach target $spare_targets {
  set region [lindex $target 4]
  if {$region ne ""} { lappend regions [lmap value $region { expr {round($value * $microns)} }] }
}
set far 0
set far_cell ""
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside [expr {[llength $regions] == 0}]
  foreach region $regions {
    lassign $region x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { set inside 1 }
  }
  if {!$inside} {
    incr outside
    continue
  }
  set nearest ""
  foreach window $windows {
    lassign $window cluster kind row_y x1 x2
    set distance [expr {abs($x - ($x1 + $x2) / 2) + abs([$box yMin] - $row_y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $far} {
    set far $nearest
    set far_cell [$inst getName]
  }
}

write_db $out/placed.odb
write_def $out/placed.def

set file [open $out/spares.txt w]
foreach spare $spares {
  lassign $spare name master cluster kind x y
  puts $file [format "%s %s %s %s %.3f %.3f" $name $master $cluster $kind $x $y]
}
close $file
set file [open $out/fill_removed.txt w]
foreach cell $removed { puts $file [join $cell] }
close $file
set file [open $out/fill_added.txt w]
foreach cell $refilled { puts $file [join $cell] }
close $file
set file [open $out/nets.txt w]
foreach net $tie_nets { puts $file [$net getName] }
close $file
set file [open $out/clusters.txt w]
foreach window $windows {
  lassign $window cluster kind y x1 x2 orient tx ty
  puts $file [format "%s %s target %.3f %.3f placed %.3f %.3f width %.3f" $cluster $kind \
    [expr {double($tx) / $microns}] [expr {double($ty) / $microns}] [expr {double($x1) / $microns}] \
    [expr {double($y) / $microns}] [expr {double($x2 - $x1) / $microns}]]
}
close $file

note $out/start.txt [format "spares: %d cells in %d clusters, %d tie nets, %d spacers removed, %d added" \
  [llength $spares] [llength $windows] [llength $tie_nets] [llength $removed] [llength $refilled]]
note $out/start.txt [format "farthest logic cell from a cluster: %.1f um (%s), Manhattan, %d logic cells outside the spare regions" \
  [expr {double($far) / $microns}] $far_cell $outside]
