# attempt 4, attempt 3 with the channels moved off the strap pairs
# The M5 strap pairs repeat every 2.7 um from 0.74 um, and a pair within
# 0.15 um of a macro's pin edge puts its M4 to M5 vias beside the pin wires'
# ends, closer than M4's 40 nm. Attempt 3's channels put column B's pin edge at
# 33.284 um, inside a pair. Channel 1 takes 16.95 um and channel 2 the 16.178 um
# that is left of the same width, so column B's pin edge is 0.22 um clear.
set columns {
  MY {u_level0.* u_level2.* u_level4.*}
  R0 {u_root.u_association.* u_level1.* u_level3.* u_level5.*}
  MY {u_result.u_propagation.* u_result.u_result0.* u_level6.*}
  R0 {u_result.u_result1.* u_level7.*}
}
set corridor_macros {}
set channels {16.95 16.178}
set corridor 19.4
set corner_blockages {{u_level5.* -2.0 -3.0 2.0 4.0}}
