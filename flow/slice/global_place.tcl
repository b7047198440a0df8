set block [ord::get_db_block]

# channel sides
# The sram columns reach the north edge, so a wire between the channels goes round by
# the corridor, which wire length alone does not see. For global placement the modules
# of each channel are held to their side of the seam between the inner columns, above
# the corridor, and all other cells to the corridor. The registers that hand level 5
# on to level 6 go to the corridor as well, so that the words that only pass through
# the levels follow the pipeline round. The sides are removed after global placement,
# so that buffers and the clock tree need no group.
set die [$block getDieArea]
set seam [[[$block findInst u_level1.u_memory.u_macro] getBBox] xMax]
set corridor_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set corridor_top [expr {min($corridor_top, [[$inst getBBox] yMin])}] }
}
set sides [list \
  west [list [$die xMin] $corridor_top $seam [$die yMax]] {u_channel1.* u_root.* u_level[0-5].*} \
  east [list $seam $corridor_top [$die xMax] [$die yMax]] {u_channel2.* u_level[67].* u_result.* u_select.* response*}]
set groups {}
foreach {side box patterns} $sides {
  set region [odb::dbRegion_create $block $side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  dict set groups $side [odb::dbGroup_create $region $side]
}

# level 5 to level 6 hop
set hop {}
foreach inst [$block getInsts] {
  if {![string match u_level5.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {[string match u_level6.* [[$load getInst] getName]]} { dict set hop [$inst getName] 1 }
    }
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $hop $name]} continue
  foreach {side box patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        [dict get $groups $side] addInst $inst
        break
      }
    }
  }
}

dict for {side group} $groups {
  if {![llength [$group getInsts]]} { error "no cell matches the $side side" }
}
if {![dict size $hop]} { error "no register hands level 5 on to level 6" }

# global placement
global_placement -timing_driven -routability_driven -density 0.60

dict for {side group} $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
