# attempt 2, shorter columns
# The propagation map leaves column C for the corridor under column D, beside the
# read data of both result memories, which stand at the inner end of columns C
# and D with levels 6 and 7 above them. Columns A, C and D are 126 um tall and
# column B keeps the association map, 137 um. The channels keep their width.
set columns {
  MY {u_level0.* u_level2.* u_level4.*}
  R0 {u_root.u_association.* u_level1.* u_level3.* u_level5.*}
  MY {u_level6.* u_result.u_result0.*}
  R0 {u_level7.* u_result.u_result1.*}
}
set corridor_macros {{u_result.u_propagation.* R0 3}}
set channel 22.23
set corridor 10.8
