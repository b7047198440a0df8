read_db $::env(RESULTS_DIR)/3_place.odb
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_sdc $::env(SDC_FILE)
if {[info exists ::env(PNR_CHECK_HOOK)]} { source $::env(PNR_CHECK_HOOK) }

if {![check_setup -verbose]} { error "the constraints of $::env(SDC_FILE) leave paths or ports untimed" }
