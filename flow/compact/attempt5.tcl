# attempt 5, attempt 4 with room at the junctions of column B
# Channel 1 takes 17.4 um and channel 2 the 15.728 um left of the same width,
# which keeps the pin edges of columns B to D 0.66 um clear of the strap pairs. Column B is
# 10.3 um shorter than column C, so its macros stand 1 um apart, and the
# junctions where level 5's address pins meet level 3's read data, and level 3's
# meet level 1's, get room for their escapes. Soft blockages in the channels
# beside level 5's southwest corner, the level 5 to level 3 junction and level
# 6's southeast corner keep cells from the pins where global route ran short.
set columns {
  MY {u_level0.* u_level2.* u_level4.*}
  R0 {u_root.u_association.* u_level1.* u_level3.* u_level5.*}
  MY {u_result.u_propagation.* u_result.u_result0.* u_level6.*}
  R0 {u_result.u_result1.* u_level7.*}
}
set column_gaps {1 1.0}
set corridor_macros {}
set channels {17.4 15.728}
set corridor 19.4
set corner_blockages {{u_level5.* -4.0 -3.0 4.0 4.0} {u_level5.* -2.0 41.0 2.0 2.0} {u_level6.* 16.72 -3.0 2.0 4.0}}
