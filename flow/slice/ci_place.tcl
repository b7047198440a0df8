read_db $::env(RESULTS_DIR)/2_floorplan.odb
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M5 -clock M4-M5

# checks by which the router's own run ends, where it has them
if {[info exists ::env(PNR_CHECK_HOOK)]} { source $::env(PNR_CHECK_HOOK) }

set block [ord::get_db_block]
set die [$block getDieArea]

# macros fixed, inside the die, on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]} { error "macro [$macro getName] is not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$macro getName] leaves the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro [$macro getName] is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $macro} continue
    set apart [$other getBBox]
    if {[$box xMin] < [$apart xMax] && [$apart xMin] < [$box xMax] && [$box yMin] < [$apart yMax] && [$apart yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "[$inst getName]/[[$pin getMTerm] getName] has no supply"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

source [file join [file dirname [info script]] global_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

detailed_placement
check_placement -verbose

# constraints
# The scan inputs stay open until the chains are stitched, so the constraints are
# checked on the stitched netlist.
if {![check_setup -verbose]} { error "the constraints leave paths or ports untimed after placement" }

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/3_place.odb

# netlist for the equivalence check, without the physical cells
set physical_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { lappend physical_cells [[$inst getMaster] getName] }
}
write_verilog -remove_cells [lsort -unique $physical_cells] $::env(RESULTS_DIR)/3_place.v
