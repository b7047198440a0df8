# the base revision runs at 1,040 ps, and the ECO revision sets CLOCK_PERIOD
set period [expr {[info exists ::env(CLOCK_PERIOD)] ? $::env(CLOCK_PERIOD) : 1040}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low in mission mode, so the scan multiplexers pass functional data only
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request ports
set request_inputs [get_ports {req_valid[*] req_data[*]}]
set_input_delay {*}$outside -max [expr {0.42 * $period}] $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {req_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready[*]}]

# response ports
set response_outputs [get_ports {rsp_valid[*] rsp_data[*]}]
set_output_delay {*}$outside -max [expr {0.45 * $period}] $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# reset
# rst_n is asynchronous to clk and reaches only the first stage of the reset
# synchronizer, so its hold check is removed and its setup is bounded to one
# mission period from the port, which keeps the synchronizer latency that the
# interface states.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
# The scan ports carry no mission data, and their paths stay timed here only
# because scan data pins keep their checks while scan_en is 0. They get a
# tenth of the period outside, and their own budgets in shift mode.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.10 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.10 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
