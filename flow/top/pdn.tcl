read_db $::env(IN)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# The M7 straps are the supply pins. At a pitch of 5.4 um for each net, the M6
# straps over the slices carry a slice's current at most 2.7 um to a feed.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
# The stack from the rails to the M7 straps takes the same 80 nm cut pitch as
# the slices' crossings, since pdngen's 66 nm pitch leaves V6 cuts 34 nm apart
# where the rules ask for 45.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}

# slices
# M6 pairs over each slice cross its M5 supply straps and the top's M7
# straps. They stay off the strips and the spine, whose M6 tracks carry the
# buses. The slice's current reaches the top through its 0.12 um M5 straps,
# about 3.9 ohm a micron, so the M6 straps of each net cross them every
# 2.7 um, and the middle of the slice lies halfway between a VSS and a VDD
# strap, which the analysis takes as the point where the block draws.
set slice_height [ord::dbu_to_microns [[[ord::get_db] findMaster merino_slice] getHeight]]
set slice_pitch 2.7
set slice_offset [expr {fmod($slice_height / 2 - $slice_pitch / 4, $slice_pitch)}]
define_pdn_grid -macro -name slices -cells merino_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M6 -width 0.544 -spacing [expr {$slice_pitch / 2 - 0.544}] \
  -pitch $slice_pitch -offset $slice_offset
add_pdn_connect -grid slices -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, and the rules ask for 45
# At an 80 nm pitch both ways each crossing takes 7 by 7 cuts.
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.08

pdngen

write_db $::env(OUT)
