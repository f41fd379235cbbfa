# Sign-off sets SIGNOFF_MODE to func or shift. Layout runs leave it unset and
# get func timing with scan_en free, so that shift paths are repaired for hold
# too.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
# A speed grade's constraints set grade_period (ps) and then read this file;
# without it the period is that of the 850 MHz grade.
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
# the memories have a typical view only, so they carry 10% each way
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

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
# PORT_DRIVERS=0 leaves the drivers out, for writing the partition's timing views
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# port budgets
set spine_share 0.55
set ring_share 0.4
set spine_delay [expr {round($spine_share * $core_period)}]
set ring_delay [expr {round($ring_share * $ring_period)}]

# spine ports
set spine_inputs [get_ports {wake op_valid op_data fire_credit}]
set_input_delay {*}$core_clock -max $spine_delay $spine_inputs
set_input_delay {*}$core_clock -min 0 $spine_inputs
set spine_outputs [get_ports {hold init_done rsp_valid rsp_port rsp_data fire_valid fire_data}]
set_output_delay {*}$core_clock -max $spine_delay $spine_outputs
set_output_delay {*}$core_clock -min 0 $spine_outputs

# ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_data}]
set_input_delay {*}$ring_clock -max $ring_delay $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring_clock -max $ring_delay $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# test ports, chain 2 on ring_clk
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1]}]
set_input_delay {*}$core_clock -max $spine_delay $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_input_delay {*}$ring_clock -max $ring_delay [get_ports {scan_in[2]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[2]}]
set test_outputs [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_clock -max $spine_delay $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs
set_output_delay {*}$ring_clock -max $ring_delay [get_ports {scan_out[2]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[2]}]

# resets
# rst_n is asserted asynchronously and released through the partition's own
# synchronizer, so no clock times it. Its paths are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# ring_rst_n likewise, bounded to one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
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
