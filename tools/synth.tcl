set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# libraries, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# sources
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# module paths stay in the flat names, so that layout can tell the modules apart
set_keep_hierarchy -all -across

# registers as written, never their complement, so that scan swap and equivalence see them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist -flat -paths $netlist
