read_db $::env(IN)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# The M7 straps are the supply pins, and their pitch keeps each cell of the
# strips within 5.4 um of a via stack down to its rails.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}

# slices
# M6 pairs over each slice cross its M5 supply straps and the top's M7
# straps. They stay off the strips and the spine, whose M6 tracks carry the
# buses.
define_pdn_grid -macro -name slices -cells merino_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M6 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_connect -grid slices -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, and the rules ask for 45
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db $::env(OUT)
