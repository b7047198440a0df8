read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib $::env(LIB_FILES) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FINAL_DIR)/$::env(DESIGN_NAME).spef

set name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER)
write_timing_model -library_name $name -cell_name $::env(DESIGN_NAME) $::env(ABSTRACT_DIR)/$name.lib
