# the base revision runs at 1,040 ps, and the ECO revision sets CLOCK_PERIOD
set period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 1040}]

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mission mode holds scan shift off, as the interface requires
set_case_analysis 0 [get_ports scan_en]

# port electricals
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request port
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# response port
set response_outputs [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# configuration broadcast and reset
set broadcast_inputs [get_ports {cfg_bubble cfg_write cfg_target[*] cfg_addr[*] cfg_data[*] rst_n}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $broadcast_inputs
set_input_delay {*}$outside -min 0 $broadcast_inputs

# scan ports keep their budgets here because the scan data pins stay timed while scan_en is 0
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram views are typical only
# Their setup and hold times grow by the same share on both sides, since a longer
# hold time is the pessimistic one.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late 1.10 -cell_check $srams
