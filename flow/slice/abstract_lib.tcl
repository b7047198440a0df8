read_db $::env(RESULTS_DIR)/3_place.odb
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement
set name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER)
write_timing_model -library_name $name -cell_name $::env(DESIGN_NAME) $::env(ABSTRACT_DIR)/$name.lib
