read_db $::env(IN)
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

set name merino_top_$::env(VIEWS_CORNER)
write_timing_model -library_name $name -cell_name merino_top $::env(VIEWS_DIR)/$name.lib
