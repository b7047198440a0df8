read_db $::env(IN)
source $::env(FLOW_TOP)/libraries.tcl
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# port buffers
# scan_en is under case analysis, which buffer_ports skips, so its buffer is
# put in by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_enable_buffer -net_name scan_enable

# global placement
global_placement -timing_driven -density 0.6

# scan chains by location
source $::env(FLOW_TOP)/scan_stitch.tcl

# repair
# Setup is repaired to 70 ps beyond the clock, which the 1,000 ps revision
# takes 41 ps of, and the top's tree up to 30 ps of as skew between the
# configuration registers and the slice clock pins. The nets of scan_en are
# under case analysis, so their buffer tree needs the tool layer's options for
# case-held ports.
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_ARGS)
repair_timing -setup -setup_margin 70
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/place_setup.txt
report_worst_slack -max -digits 1 > $::env(REPORTS)/place_summary.txt
report_tns -digits 1 >> $::env(REPORTS)/place_summary.txt
report_design_area >> $::env(REPORTS)/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/place_electrical.txt

set own_cells 0
set own_area 0.0
set physical_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ne "CORE"} {
        incr physical_cells
        continue
    }
    incr own_cells
    set own_area [expr {$own_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $::env(REPORTS)/place_summary.txt a]
puts $summary [format "own cells %d, %.1f um2, taps and end caps %d" $own_cells $own_area $physical_cells]
close $summary

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
