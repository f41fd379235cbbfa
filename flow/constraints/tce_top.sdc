# Sign-off sets SIGNOFF_MODE to func or shift. Layout runs leave it unset and
# get func timing with scan_en free, so that shift paths are repaired for hold
# too.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
# A speed grade's constraints set grade_period and grade_port_budgets (ps)
# and then read this file; without them the period and budgets are those of
# the 850 MHz grade.
if {![info exists grade_period]} {
  set grade_period 1176
}
set core_period $grade_period
set ring_period 8000
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test controls
if {$mode eq "shift"} {
  # scan shift runs with scan_en and test_mode high
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}
if {$mode eq "func"} {
  # mission mode runs with scan_en and test_mode low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$mode eq "layout"} {
  # layout holds only test_mode low and leaves scan_en free for hold repair of the shift paths
  set_case_analysis 0 [get_ports test_mode]
}

# port environment
set_load 5 [all_outputs]
# PORT_DRIVERS=0 leaves the drivers out, for writing the top's timing views
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# port budgets
if {![info exists grade_port_budgets]} {
  set grade_port_budgets {request 530 response 530 fire 470 test 530}
}
set request_delay [dict get $grade_port_budgets request]
set response_delay [dict get $grade_port_budgets response]
set fire_delay [dict get $grade_port_budgets fire]
set ring_delay 3200
set test_delay [dict get $grade_port_budgets test]
if {$mode eq "shift"} {
  set shift_share 0.3
  set request_delay [expr {$shift_share * $core_period}]
  set response_delay $request_delay
  set fire_delay $request_delay
  set test_delay $request_delay
  set ring_delay [expr {$shift_share * $ring_period}]
}

# request ports
set request_inputs [get_ports {req*_valid req*_data}]
set_input_delay {*}$core_clock -max $request_delay $request_inputs
set_input_delay {*}$core_clock -min 0 $request_inputs
set request_outputs [get_ports {req*_ready}]
set_output_delay {*}$core_clock -max $request_delay $request_outputs
set_output_delay {*}$core_clock -min 0 $request_outputs

# response ports
set response_outputs [get_ports {rsp*_valid rsp*_data}]
set_output_delay {*}$core_clock -max $response_delay $response_outputs
set_output_delay {*}$core_clock -min 0 $response_outputs

# fire ports
set fire_inputs [get_ports {fire*_credit}]
set_input_delay {*}$core_clock -max $fire_delay $fire_inputs
set_input_delay {*}$core_clock -min 0 $fire_inputs
set fire_outputs [get_ports {fire*_valid fire*_data fire*_link_up}]
set_output_delay {*}$core_clock -max $fire_delay $fire_outputs
set_output_delay {*}$core_clock -min 0 $fire_outputs

# ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_data}]
set_input_delay {*}$ring_clock -max $ring_delay $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring_clock -max $ring_delay $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# test ports, chain 9 on ring_clk
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core_clock -max $test_delay $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_input_delay {*}$ring_clock -max $test_delay [get_ports {scan_in[9]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[9]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core_clock -max $test_delay $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs
set_output_delay {*}$ring_clock -max $test_delay [get_ports {scan_out[9]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[9]}]

# resets
# rst_n is asserted asynchronously and released through a synchronizer in each
# level, so no clock times it. Its paths, the direct gating of the ready and
# valid outputs included, are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# ring_rst_n likewise, bounded to one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# the partitions' core reset pins are asynchronous too
set_max_delay $core_period -ignore_clock_latency -to [get_pins u_bank*/rst_n]
# and so are their ring reset pins
set_max_delay $ring_period -ignore_clock_latency -to [get_pins u_bank*/ring_rst_n]
# removal is unchecked because the synchronizers take the asynchronous release
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# Every path from clk to ring_clk passes a synchronizer or carries the data of
# a request and acknowledge handshake. It is bounded to one core period, so
# that handshake data settle before the synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the same holds from ring_clk to clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold has no meaning between the two asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# nor from ring_clk to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
