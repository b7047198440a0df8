# attempt 3, narrower channels with room at level 5's corner
# Attempt 1's columns, corridor and channels, with a soft placement blockage
# 2 x 4 um in channel 1 at the southwest corner of level 5, where attempt 1's
# global route was one track short: level 5's read data turn down past the
# corner into the corridor, and the cells that global placement put there took
# the tracks beside the pins.
set columns {
  MY {u_level0.* u_level2.* u_level4.*}
  R0 {u_root.u_association.* u_level1.* u_level3.* u_level5.*}
  MY {u_result.u_propagation.* u_result.u_result0.* u_level6.*}
  R0 {u_result.u_result1.* u_level7.*}
}
set corridor_macros {}
set channel 16.564
set corridor 19.4
set corner_blockages {{u_level5.* -2.0 -3.0 2.0 4.0}}
