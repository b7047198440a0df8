# scratch session: every net but the stage's own is held as special wiring
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(HELD_IN)

set block [ord::get_db_block]
set out $::env(HELD_OUT)
set own {}
set file [open $::env(HELD_NETS)]
foreach name [split [string trim [read $file]] "\n"] { dict set own $name 1 }
close $file

proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
set found 0
foreach net [$block getNets] {
  if {[dict exists $own [$net getName]]} {
    incr found
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    continue
  }
  if {[$net isSpecial]} continue
  hold_net $net
  incr held
}
if {$found != [dict size $own]} { error "[expr {[dict size $own] - $found}] of the stage's nets are missing" }
puts "held $held nets, routing $found"

set_routing_layers -signal $::env(HELD_LAYERS)
global_route -verbose
lassign [split $::env(HELD_LAYERS) -] bottom top
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

foreach name [dict keys $own] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { error "$name is not routed" }
}
write_def $out/routed.def
