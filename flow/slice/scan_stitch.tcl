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

# flops one clock group after another, the nearest group next, each in
# nearest-neighbour order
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

# two chains, west and east
# Clock groups are taken whole from west to east, by the mean place of their flops,
# so that at most one group is split between the chains.
set groups {}
foreach flop $flops { dict lappend groups [clock_source $flop] $flop }
set places {}
dict for {source members} $groups {
  set x 0
  foreach flop $members { incr x [lindex [center $flop] 0] }
  lappend places [list $source [expr {double($x) / [llength $members]}]]
}
set flops {}
foreach place [lsort -real -index 1 $places] {
  lappend flops {*}[lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
  }}} [dict get $groups [lindex $place 0]]]
}
set half [expr {([llength $flops] + 1) / 2}]
set chains [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

# order within a chain
# The falling-edge flops follow a single rising-edge flop at the head. scan_in comes
# half a period late, which only a rising edge can capture, and each change of edge is
# then a half-cycle step, rising to falling and falling to rising, that needs no lockup.
# A step between flops of two clock gates meets the skew of two branches and most
# often needs hold buffers, so each clock group is shifted through in one piece.
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out [$block findBTerm scan_out\[$index\]]
  set rising {}
  set falling {}
  foreach flop $chain {
    if {[string match SDFL* [[$flop getMaster] getName]]} { lappend falling $flop } else { lappend rising $flop }
  }
  set head [lindex [nearest_order $rising [center $scan_in]] 0]
  set rising [lsearch -all -inline -not -exact $rising $head]
  set order [list $head {*}[group_order $falling [center $head]]]
  lappend order {*}[group_order $rising [center [lindex $order end]]]

  # stitch
  set net [$scan_in getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # scan_out took a tie cell through its buffer until now
  set port_driver ""
  foreach pin [[$scan_out getNet] getITerms] {
    if {[$pin isOutputSignal]} { set port_driver [$pin getInst] }
  }
  if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  set buffer_input [$port_driver findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  # order for the shift simulation
  # Every scan flop has only an inverted output, so each one inverts the shifted bit.
  # The falling-edge run costs one cycle less than its length, because its entry and
  # exit steps each take half a cycle.
  set length [llength $order]
  set cycles [expr {[llength $falling] ? $length - 1 : $length}]
  puts $order_file "chain $index scan_in\[$index\] scan_out\[$index\] flops $length falling [llength $falling] inversions $length shift_cycles $cycles"
  set steps 0
  set source [clock_source $head]
  foreach flop $order {
    set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ? "falling" : "rising"}]
    puts $order_file "$edge [string map {\\ {}} [$flop getName]]"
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
  puts [format "scan chain %d: %d flops, %d falling, %d steps between clock groups, %.0f um from pin to pin" \
    $index $length [llength $falling] $steps [expr {double($wire) / $dbu}]]
  incr index
}
close $order_file
