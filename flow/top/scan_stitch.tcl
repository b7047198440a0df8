set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# flops in greedy nearest-neighbour order from a point
proc nearest_order {flops from} {
  set left {}
  foreach flop $flops { dict set left $flop [center $flop] }
  set order {}
  while {[dict size $left]} {
    set best ""
    set best_distance 0
    dict for {flop point} $left {
      set gap [distance $from $point]
      if {$best eq "" || $gap < $best_distance} {
        set best $flop
        set best_distance $gap
      }
    }
    lappend order $best
    set from [dict get $left $best]
    dict unset left $best
  }
  return $order
}

# the clock gate that clocks a flop, or clk itself
proc clock_source {flop} {
  foreach pin [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$pin isOutputSignal]} { return [[$pin getInst] getName] }
  }
  return clk
}

# clock groups, the nearest next, each in nearest-neighbour order
proc group_order {flops from} {
  set groups {}
  foreach flop $flops { dict lappend groups [clock_source $flop] $flop }
  set order {}
  while {[dict size $groups]} {
    set best ""
    set best_distance 0
    dict for {source members} $groups {
      foreach flop $members {
        set gap [distance $from [center $flop]]
        if {$best eq "" || $gap < $best_distance} {
          set best $source
          set best_distance $gap
        }
      }
    }
    lappend order {*}[nearest_order [dict get $groups $best] $from]
    set from [center [lindex $order end]]
    dict unset groups $best
  }
  return $order
}

# cells and pins that a net reaches through buffers and inverters
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found [list $inst [[$pin getMTerm] getName]]
      }
    }
  }
  return $found
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_[$flop getName]]
    $pin connect $net
  }
  return [$pin getNet]
}

# open scan inputs
# The swap left each scan input open. A connected one means the netlist was
# stitched already or changed since the swap.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] ne "NULL"} {
    error "[$inst getName] has its scan input connected before stitching"
  }
  lappend flops $inst
}

# reset synchronizer
# The first stage is the one flop that rst_n reaches, and the second stage the
# one flop that the first reaches. They head chain 16 in that order, so the
# first stage feeds the second alone, at its data and its scan input, and no
# chain ends on it.
set synchronizer {}
set net [[$block findBTerm rst_n] getNet]
foreach stage {first second} {
  set loads [loads_through_buffers $net]
  if {[llength $loads] != 1 || [lindex $loads 0 1] ne "D" || [lindex $loads 0 0] ni $flops} {
    error "the $stage synchronizer stage is not found: [llength $loads] loads"
  }
  set flop [lindex $loads 0 0]
  lappend synchronizer $flop
  set net [[$flop findITerm QN] getNet]
}
set flops [lsearch -all -inline -not -exact $flops [lindex $synchronizer 0]]
set flops [lsearch -all -inline -not -exact $flops [lindex $synchronizer 1]]
puts "reset synchronizer: [join [lmap flop $synchronizer {$flop getName}] {, }]"

# two chains, south and north
# The west strip is tall and narrow, so clock groups are taken whole from south
# to north by the mean place of their flops, and at most one group is split
# between the chains.
set groups {}
foreach flop $flops { dict lappend groups [clock_source $flop] $flop }
set places {}
dict for {source members} $groups {
  set y 0
  foreach flop $members { incr y [lindex [center $flop] 1] }
  lappend places [list $source [expr {double($y) / [llength $members]}]]
}
set flops {}
foreach place [lsort -real -index 1 $places] {
  lappend flops {*}[lsort -command {apply {{a b} {
    expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
  }}} [dict get $groups [lindex $place 0]]]
}
set half [expr {([llength $flops] + [llength $synchronizer] + 1) / 2 - [llength $synchronizer]}]
set chains [dict create 16 [lrange $flops 0 $half-1] 17 [lrange $flops $half end]]

set order_file [open $::env(SCAN_ORDER) w]
dict for {index chain} $chains {
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out [$block findBTerm scan_out\[$index\]]

  set head [expr {$index == 16 ? $synchronizer : {}}]
  set from [center [expr {[llength $head] ? [lindex $head end] : $scan_in}]]
  set order [list {*}$head {*}[group_order $chain $from]]

  # stitch
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$index]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # scan_out took a tie cell through its buffers until now
  set port_driver ""
  foreach pin [[$scan_out getNet] getITerms] {
    if {[$pin isOutputSignal]} { set port_driver [$pin getInst] }
  }
  if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set buffer_input [$port_driver findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net

  # cells that drove only the old net go too
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} break
    set input [expr {[string match BUF* [[$driver getMaster] getName]] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input
  }

  # port buffer for scan_in, which had no load before
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_ports scan_in\[$index\]]] \
    -buffer_name scan_in_port_$index -net_name scan_in_buffered_$index

  # order for the shift simulation
  # Every scan flop has only an inverted output, so each one inverts the bit.
  set length [llength $order]
  puts $order_file "chain $index scan_in\[$index\] scan_out\[$index\] flops $length falling 0 inversions $length shift_cycles $length"
  set steps 0
  set source [clock_source [lindex $order 0]]
  foreach flop $order {
    puts $order_file "rising [string map {\\ {}} [$flop getName]]"
    if {[clock_source $flop] ne $source} { incr steps }
    set source [clock_source $flop]
  }
  set wire 0
  set from [center $scan_in]
  foreach flop $order {
    set wire [expr {$wire + [distance $from [center $flop]]}]
    set from [center $flop]
  }
  set wire [expr {$wire + [distance $from [center $scan_out]]}]
  puts [format "scan chain %d: %d flops, %d steps between clock groups, %.0f um from pin to pin" \
    $index $length $steps [expr {double($wire) / $dbu}]]
}
close $order_file
