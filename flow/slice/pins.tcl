# pin sides
# Requests enter on the north edge over channel 1 and responses leave over channel 2.
# The configuration bus, reset, clock and scan ports stand on the south edge at the
# corridor, where the bus is registered before it turns into both channels.
set request_side [format "top:%.2f-%.2f" [expr {$column_width + 1}] [expr {$column_width + $channel - 1}]]
set response_side [format "top:%.2f-%.2f" [expr {3 * $column_width + $channel + 1}] [expr {$die_width - $column_width - 1}]]
set corridor_side [format "bottom:%.2f-%.2f" [expr {$column_width + $channel / 2}] [expr {3 * $column_width + 1.5 * $channel}]]

set_io_pin_constraint -pin_names {req_valid req_ready req_data*} -region $request_side
set_io_pin_constraint -pin_names {rsp_valid rsp_data*} -region $response_side
set_io_pin_constraint -pin_names {clk rst_n cfg_* scan_*} -region $corridor_side

# the M5 straps reach both edges, so the pins on M5 keep clear of them
set strap_spacing 0.072
set clear {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
      set span [format "%.3f-%.3f" [expr {[microns [$shape xMin]] - $strap_spacing}] \
        [expr {[microns [$shape xMax]] + $strap_spacing}]]
      lappend clear $span
    }
  }
}

set exclusions {}
foreach span [lsort -unique $clear] { lappend exclusions -exclude top:$span -exclude bottom:$span }

place_pins -hor_layers M4 -ver_layers M5 {*}$exclusions
