# attempt 1, narrower channels
# The standard slice's columns and corridor stay, and both channels narrow from
# 22.23 um to 16.56 um. The routed standard slice uses at most 260 of 617 M3
# tracks and 185 of 463 M5 tracks across a channel, so the vertical demand fits
# a quarter less width; the macro pins, which set the horizontal demand, stay
# where they face the channels.
set columns {
  MY {u_level0.* u_level2.* u_level4.*}
  R0 {u_root.u_association.* u_level1.* u_level3.* u_level5.*}
  MY {u_result.u_propagation.* u_result.u_result0.* u_level6.*}
  R0 {u_result.u_result1.* u_level7.*}
}
set corridor_macros {}
set channel 16.564
set corridor 19.4
