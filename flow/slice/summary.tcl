proc note {file text} {
  set report [open $file a]
  puts $report $text
  close $report
}

# stage summary: slack by corner, limits, clock, cells, area and thresholds
proc write_summary {file} {
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]

  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      note $file "$check at the $corner corner"
      report_checks -corner $corner -path_delay $delay -format slack_only -digits 1 >> $file
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_clock_skew -digits 1 >> $file

  set cells 0
  set cell_area 0.0
  set fixed_area 0.0
  set buffers 0
  set thresholds [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $microns ** 2}]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      set fixed_area [expr {$fixed_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match BUF* [$master getName]]} { incr buffers }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> threshold]} { dict incr thresholds $threshold }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $microns ** 2}]
  note $file [format "cells %d, buffers %d, cell area %.1f um2, utilization %.1f%%" $cells $buffers \
    $cell_area [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
  dict for {threshold count} $thresholds {
    note $file [format "%-3s %6d cells %5.1f%%" $threshold $count [expr {100.0 * $count / $cells}]]
  }
}
