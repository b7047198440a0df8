foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)

# The project's constraints count the port budgets from the mean clock arrival
# of the routed tree, so they are read with the tree built and written back with
# every value resolved.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUT)

# slacks for the read check
set reference [open $::env(REFERENCE) w]
puts $reference "setup [format %.4f [sta::worst_slack -max]]"
puts $reference "hold [format %.4f [sta::worst_slack -min]]"
puts $reference "tns [format %.4f [sta::total_negative_slack -max]]"
close $reference
