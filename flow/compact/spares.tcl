# spare cells designed in, after global placement and before the clock tree
# Each cluster is a row of spare gates behind the tie cells that hold their
# inputs low. It is set down at its grid point, the placement is legalized
# round it, and the spares are then fixed and kept from every repair, the
# ECO rounds included. Their tie nets are routed with every other net.
read_db $::env(SPARE_IN)
foreach lib $::env(LIB_FILES) { read_liberty $lib }

set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set out $::env(SPARE_OUT)
file mkdir $out

# spare_kinds, spare_tie, spare_tie_pin, spare_tie_fanout and spare_targets, each target
# {cluster kind x y region group}, the region (um) and the group optional
source $::env(SPARE_SETTINGS)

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

# rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# each cluster on the row nearest its target, centred on it within the row
set spares {}
set tie_nets {}
set clusters {}
foreach target $spare_targets {
  lassign $target cluster kind x_um y_um region group
  set sequence [spare_sequence $kind]
  set width 0
  foreach cell $sequence { incr width [[$db findMaster [lindex $cell 0]] getWidth] }
  set tx [expr {round($x_um * $microns)}]
  set ty [expr {round($y_um * $microns)}]
  set best ""
  foreach row $rows {
    lassign $row y x1 x2 orient site
    if {$x2 - $x1 < $width} continue
    if {$region ne ""} {
      lassign [lmap value $region { expr {round($value * $microns)} }] rx1 ry1 rx2 ry2
      if {$y < $ry1 || $y > $ry2 || $x2 <= $rx1 || $x1 >= $rx2} continue
    }
    set x [expr {$tx - $width / 2}]
    if {$x < $x1} { set x $x1 }
    if {$x + $width > $x2} { set x [expr {$x2 - $width}] }
    set x [expr {$x1 + (($x - $x1) / $site) * $site}]
    set cost [expr {abs($y - $ty) + abs($x + $width / 2 - $tx)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $x $orient] }
  }
  if {$best eq ""} { error "no row for cluster $cluster" }
  lassign $best cost y x orient
  set tie_net ""
  set tie_count 0
  set x0 $x
  foreach cell $sequence {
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
    # a cluster in a placement region joins the region's group, which the legalizer keeps inside it
    if {$group ne ""} { [$block findGroup $group] addInst $inst }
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
    lappend spares [list $inst $master_name $cluster $kind]
  }
  lappend clusters [list $cluster $kind $tx $ty $x0 $y [expr {$x - $x0}]]
}
global_connect

# legal placement round the clusters, which then stay where they are
detailed_placement
check_placement -verbose
foreach spare $spares {
  set inst [lindex $spare 0]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $tie_nets { $net setDoNotTouch 1 }

# distance from each logic cell to its nearest cluster
set far 0
set far_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach entry $clusters {
    lassign $entry cluster kind tx ty x0 y0 width
    set distance [expr {abs($x - ($x0 + $width / 2)) + abs($y - $y0)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {$nearest > $far} {
    set far $nearest
    set far_cell [$inst getName]
  }
}

write_db $out/3_place.odb
file copy -force [file join [file dirname $::env(SPARE_IN)] scan_chains.txt] $out/scan_chains.txt

set gates 0
set ties 0
set file [open $out/spares.txt w]
foreach spare $spares {
  lassign $spare inst master cluster kind
  set box [$inst getBBox]
  if {[string match *_tie* [$inst getName]]} { incr ties } else { incr gates }
  puts $file [format "%s %s %s %s %.3f %.3f" [$inst getName] $master $cluster $kind \
    [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}]]
}
close $file
set file [open $out/clusters.txt w]
foreach entry $clusters {
  lassign $entry cluster kind tx ty x0 y0 width
  puts $file [format "%s %s target %.3f %.3f placed %.3f %.3f width %.3f" $cluster $kind \
    [expr {double($tx) / $microns}] [expr {double($ty) / $microns}] [expr {double($x0) / $microns}] \
    [expr {double($y0) / $microns}] [expr {double($width) / $microns}]]
}
close $file
set logic 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [[$inst getMaster] getName]]} { incr logic }
}
set file [open $out/spare_summary.txt w]
puts $file [format "spares: %d gates and %d tie cells in %d clusters, %d tie nets" $gates $ties \
  [llength $clusters] [llength $tie_nets]]
puts $file [format "farthest logic cell from a cluster: %.1f um (%s), Manhattan" [expr {double($far) / $microns}] $far_cell]
close $file
