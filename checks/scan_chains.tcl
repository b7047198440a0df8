# usage: tclsh checks/scan_chains.tcl OUT.f CHAINS [-offset N] [-prefix NAME] FILE...

# an offset and a prefix apply to the next file only
set argv [lassign $argv out expected]
set files {}
set offset 0
set prefix ""
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -offset { set argv [lassign $argv offset] }
    -prefix { set argv [lassign $argv prefix] }
    default {
      lappend files [list $word $offset $prefix]
      set offset 0
      set prefix ""
    }
  }
}
if {$out eq "" || ![string is integer -strict $expected] || ![llength $files]} {
  puts stderr "usage: scan_chains.tcl OUT.f CHAINS \[-offset N\] \[-prefix NAME\] FILE..."
  exit 2
}

set problems {}
proc problem {message} {
  lappend ::problems $message
  puts "FAIL $message"
}

# a chain's length in cycles, from the edges of its flops in order
# Times count half cycles from the edge after which scan_in is driven, so every
# flop captures at the next edge of its kind, and the output is sampled before
# the following rising edge.
proc shift_cycles {edges} {
  set time 0
  foreach edge $edges {
    incr time
    if {($edge eq "rising") != ($time % 2 == 0)} { incr time }
  }
  expr {$time / 2}
}

set header {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+) falling (\d+) inversions (\d+) shift_cycles (\d+)$}
array set chain_of_flop {}
set chains {}

foreach entry $files {
  lassign $entry path offset prefix
  if {![string is integer -strict $offset]} {
    problem "offset $offset of $path is not a number"
    continue
  }
  if {[catch {open $path} handle]} {
    problem "cannot read $path"
    continue
  }
  set lines [split [read $handle] \n]
  close $handle
  if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
  set current ""
  set number 0
  foreach line $lines {
    incr number
    if {[regexp $header $line -> chain in_port out_port flops falling inversions cycles]} {
      if {$in_port != $chain || $out_port != $chain} { problem "$path:$number chain $chain names ports $in_port and $out_port" }
      incr chain $offset
      if {[dict exists $chains $chain]} { problem "$path:$number chain $chain is listed twice" }
      set current $chain
      dict set chains $chain [dict create file $path flops $flops falling $falling \
        inversions $inversions cycles $cycles edges {}]
    } elseif {[regexp {^(rising|falling) (\S+)$} $line -> edge name] && $current ne ""} {
      set name $prefix$name
      dict with chains $current { lappend edges $edge }
      if {[info exists chain_of_flop($name)]} { problem "$path:$number $name stands in chains $chain_of_flop($name) and $current" }
      set chain_of_flop($name) $current
    } else {
      problem "$path:$number is not understood: $line"
    }
  }
}

for {set chain 0} {$chain < $expected} {incr chain} {
  if {![dict exists $chains $chain]} { problem "chain $chain is not traced" }
}

set plusargs {}
foreach chain [lsort -integer [dict keys $chains]] {
  dict with chains $chain {
    if {$chain >= $expected} { problem "chain $chain is beyond the $expected chains of the design" }
    set listed [llength $edges]
    set listed_falling [llength [lsearch -all $edges falling]]
    set traced_cycles [shift_cycles $edges]
    if {$listed != $flops} { problem "chain $chain lists $listed flops, its header $flops" }
    if {$listed_falling != $falling} { problem "chain $chain lists $listed_falling falling-edge flops, its header $falling" }
    if {$traced_cycles != $cycles} { problem "chain $chain shifts in $traced_cycles cycles by its flops, its header gives $cycles" }
    if {$listed == 0} { problem "chain $chain has no flop" }
    set parity [expr {$inversions % 2}]
    puts "chain $chain: $flops flops, $falling on the falling edge, $cycles cycles, [expr {$parity ? "inverted" : "true"}]"
    lappend plusargs "+chain_cycles_$chain=$cycles" "+chain_parity_$chain=$parity"
  }
}

if {[llength $problems]} {
  puts "SCAN CHAIN FILE REFUSED: [llength $problems]"
  exit 1
}
set handle [open $out w]
puts $handle [join $plusargs \n]
close $handle
