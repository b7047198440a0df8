read_db $::env(RECONNECT_IN)

# spare_tie_pin and spare_tie_fanout
source $::env(SPARE_SETTINGS)

set block [ord::get_db_block]
set out $::env(RECONNECT_OUT)
file mkdir $out

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  error "[$net getName] has no driver"
}

# drop reason: each response bit 5:0 must read the winner's attachment whenever
# a winner is found. Today it is NOR(~attachment, drop | ~found), and the OR is
# shared by all six bits. Tying the OR's drop input low gives
# NOR(~attachment, ~found). Moving the NORs to the found register's output
# instead loads that register with six more pins, which cost the 1.15 GHz slice
# 5 ps, so the fix takes a spare tie cell and leaves every timed net as it was.
set found [[[find_inst {u_select.winner_found$_DFF_P_}] findITerm QN] getNet]
set drop [[[find_inst {u_select.winner_drop$_DFF_P_}] findITerm QN] getNet]
set shared ""
for {set bit 0} {$bit < 6} {incr bit} {
  set attachment [[[find_inst "u_select.winner_attachment\[$bit\]\$_DFF_P_"] findITerm QN] getNet]
  set gate [[driver [[[find_inst "response\[$bit\]\$_DFF_P_"] findITerm D] getNet]] getInst]
  if {![string match NOR2* [[$gate getMaster] getName]]} { error "response\[$bit\] is not driven by a NOR2" }
  set nets [lmap pin_name {A B} { [$gate findITerm $pin_name] getNet }]
  if {[lsearch -exact $nets $attachment] < 0} { error "[$gate getName] does not read winner_attachment\[$bit\]" }
  set enable [lindex $nets [expr {1 - [lsearch -exact $nets $attachment]}]]
  if {$shared ne "" && $enable ne $shared} { error "[$gate getName] does not read the shared enable" }
  set shared $enable
}
set or_gate [[driver $shared] getInst]
if {![string match OR2* [[$or_gate getMaster] getName]]} { error "the enable is not an OR2's" }
set drop_pin ""
foreach pin_name {A B} {
  set net [[$or_gate findITerm $pin_name] getNet]
  if {$net eq $found} continue
  set inverter [[driver $net] getInst]
  if {[string match INV* [[$inverter getMaster] getName]] && [[$inverter findITerm A] getNet] eq $drop} { set drop_pin $pin_name }
}
if {$drop_pin eq "" || [lsearch -exact [lmap pin_name {A B} { [$or_gate findITerm $pin_name] getNet }] $found] < 0} {
  error "[$or_gate getName] does not read winner_found and the inverted winner_drop"
}

# the nearest spare tie with a load to spare
set box [$or_gate getBBox]
set tie ""
foreach inst [$block getInsts] {
  if {![string match spare_*_tie* [$inst getName]]} continue
  set net [[$inst findITerm $spare_tie_pin] getNet]
  if {[llength [$net getITerms]] - 1 >= $spare_tie_fanout} continue
  set tie_box [$inst getBBox]
  set distance [expr {abs([$tie_box xMin] - [$box xMin]) + abs([$tie_box yMin] - [$box yMin])}]
  if {$tie eq "" || $distance < [lindex $tie 0]} { set tie [list $distance $inst $net] }
}
if {$tie eq ""} { error "no spare tie has a load to spare" }
lassign $tie distance tie_inst tie_net

set pin [$or_gate findITerm $drop_pin]
set old [$pin getNet]
$tie_net setDoNotTouch 0
$pin disconnect
$pin connect $tie_net
$tie_net setDoNotTouch 1
set touched [dict create [$old getName] $old [$tie_net getName] $tie_net]
set reconnected [list [list [$or_gate getName] $drop_pin [$old getName] [$tie_net getName]]]
set used [list [list [$tie_inst getName] [[$tie_inst getMaster] getName] \
  [format "%.1f" [expr {$distance / double([$block getDbUnitsPerMicron])}]]]]

# the changed nets lose their wires and are routed again with all others held
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

write_db $out/placed.odb
write_def $out/placed.def
set file [open $out/nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file
set file [open $out/reconnected.txt w]
foreach change $reconnected { puts $file [join $change] }
close $file
set file [open $out/spares_used.txt w]
foreach spare $used { puts $file [join $spare] }
close $file
puts "[llength $reconnected] pins reconnected, [llength $used] spare used ([join [lindex $used 0]] um away), [dict size $touched] nets rewired"
