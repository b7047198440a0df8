foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
}
source $::env(FLOW_TOP)/libraries.tcl
read_verilog $::env(IN)
link_design merino_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

# outline from the slice size
set slice_master [[ord::get_db] findMaster merino_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# slices stand on 0.432 um in x, eight sites and nine M5 tracks, so their
# pins meet the top's M5 tracks
set x_grid 0.432
set row_height 0.27
set strip_width 34.0
set channel 10.0
set east_margin 4.0
set edge_strip 6.0

set column_x [snap_up $strip_width $x_grid]
set column_step [snap_up [expr {$slice_width + $channel}] $x_grid]
set south_y [snap_up $edge_strip $row_height]
set north_y [snap_up [expr {$south_y + $slice_height + $channel}] $row_height]
set die_width [snap_up [expr {$column_x + 3 * $column_step + $slice_width + $east_margin}] $x_grid]
set die_height [snap_up [expr {$north_y + $slice_height + $edge_strip}] $row_height]

set core_margin 0.54
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# slices, north row R0 and south row MX, so that both face the spine
foreach inst [$block getInsts] {
    if {![regexp {^u_slice(\d+)$} [$inst getName] -> index]} continue
    set column [expr {$index % 4}]
    set x [expr {$column_x + $column * $column_step}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# scan flops
# They are swapped before the configuration group is made, since the swap
# makes each flop anew under its own name.
source $::env(SCAN_SWAP)

# monitor keep-out
# The monitor owns this corner, so no row, cell, wire or grid shape may enter it.
set keepout 30.0
create_blockage -region [list 0 0 $keepout $keepout]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer 0 0 [dbu $keepout] [dbu $keepout]
}

set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_start [snap_up $keepout $site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $keepout] || [$box xMin] >= [dbu $row_start]} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set sites [expr {([$box xMax] - [dbu $row_start]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [dbu $row_start] $y $orient HORIZONTAL $sites [$site getWidth]
}

# configuration logic in the west strip
# The parser, write scheduler and reset registers, their clock gates and the
# logic in front of them are held to the strip beside slice 0, which leaves
# the spine to the buses. The legalizer keeps all other cells out of the
# region, so a column along the west edge stays free for the port buffers of
# the west pins.
proc ends_cone {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set west_column 3.24
set strip_right [expr {$column_x - 1.08}]
set region [odb::dbRegion_create $block configuration]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu [expr {$core_margin + $west_column}]] [dbu $keepout] [dbu $strip_right] [dbu [expr {$die_height - $core_margin}]]
set group [odb::dbGroup_create $region configuration]
foreach inst [$block getInsts] {
    if {[regexp {^(u_parser|u_write_sched|u_reset_sync)\.|^(slice|control)_rst_n} [$inst getName]]} {
        $group addInst $inst
    }
}
set pending [$group getInsts]
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[$source getGroup] ne "NULL" || [ends_cone $source]} continue
            $group addInst $source
            lappend pending $source
        }
    }
}

# taps
# Row pieces under 14 um, in the channels between slices and the east margin,
# are dropped, because they would get no tap and only carry wires.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 0.54 \
    -row_min_width 14

# outline report
set spine [expr {$north_y - $south_y - $slice_height}]
set north_strip [expr {$die_height - $north_y - $slice_height}]
set east [expr {$die_width - $column_x - 3 * $column_step - $slice_width}]
set summary [open $::env(REPORTS)/floorplan.txt w]
puts $summary [format "die %.3f x %.3f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts $summary [format "slice %.3f x %.3f um" $slice_width $slice_height]
puts $summary [format "channels %.3f um between columns, spine %.3f um" [expr {$column_step - $slice_width}] $spine]
puts $summary [format "strips west %.3f um, north %.3f um, south %.3f um, east margin %.3f um" $column_x $north_strip $south_y $east]
puts $summary [format "keep-out %.1f x %.1f um at the southwest corner" $keepout $keepout]
puts $summary "configuration group [llength [$group getInsts]] instances, $swapped scan flops"
close $summary

write_db $::env(OUT)
