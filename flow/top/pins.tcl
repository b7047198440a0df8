read_db $::env(IN)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

# pipeline ports over their slices
# Each port stands straight over or under the slice pin that it feeds or is
# fed by, on the same vertical layer, so the request and response buses keep
# the slice's own channel order and need no jogs.
set widths {req_data 56 rsp_data 24}
foreach inst [$block getInsts] {
    if {![regexp {^u_slice(\d+)$} [$inst getName] -> index]} continue
    set y [expr {$index < 4 ? $die_top : 0}]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(req_data|rsp_data)\[(\d+)\]$} $pin -> bus bit]} {
            set port "$bus\[[expr {$index * [dict get $widths $bus] + $bit}]\]"
        } elseif {$pin in {req_valid req_ready rsp_valid}} {
            set port "$pin\[$index\]"
        } else {
            continue
        }
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
    }
}

# clock, reset and scan ports on the west edge at the spine
# clk stands at the middle of the spine, where the tree's trunk starts, and
# the reset and scan ports beside it, which all run east along the spine.
set spine_low 0
set spine_high $die_top
foreach inst [$block getInsts] {
    if {![regexp {^u_slice(\d+)$} [$inst getName] -> index]} continue
    set box [$inst getBBox]
    if {$index < 4} {
        set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
    } else {
        set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
    }
}

# M4 tracks start at 0.012 um on a 0.048 um pitch, and the west pins stand
# ten tracks apart
set track_pitch 0.048
set track_offset 0.012
set west_pitch [expr {10 * $track_pitch}]
set spine_middle [expr {round(($spine_low + $spine_high) / 2 / $track_pitch) * $track_pitch + $track_offset}]

set below {rst_n scan_en}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend below "scan_in\[$chain\]"
}
set above {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend above "scan_out\[$chain\]"
}

place_pin -pin_name clk -layer M4 -location [list 0 $spine_middle] -force_to_die_boundary
set offset 0
foreach port $below {
    incr offset
    place_pin -pin_name $port -layer M4 -location [list 0 [expr {$spine_middle - $offset * $west_pitch}]] -force_to_die_boundary
}
set offset 0
foreach port $above {
    incr offset
    place_pin -pin_name $port -layer M4 -location [list 0 [expr {$spine_middle + $offset * $west_pitch}]] -force_to_die_boundary
}

write_db $::env(OUT)
