source flow/bank/settings.tcl
set_thread_count $thread_count

read_libraries $setup_corner
read_db $build_dir/pdn/$design.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# first placement, then scan chains by location
global_placement -density $place_density
source flow/common/scan_stitch.tcl

# a buffer at every port, so that the top drives a known load
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -timing_driven -incremental -density $place_density
if {[info exists spare_mix]} {
  source flow/common/spare_cells.tcl
}
estimate_parasitics -placement

# the SDC sets no fanout limit: this one gives scan_en and the resets their buffer trees
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
# legalization stretches a few long nets over the slew limit
repair_design
detailed_placement
check_placement -verbose
global_connect
source flow/common/check_stage.tcl

# reports
file mkdir $build_dir/place
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/place/setup_paths.txt

write_db $build_dir/place/$design.odb
write_def $build_dir/place/$design.def
write_verilog -remove_cells [list $tap_master] $build_dir/place/$design.v

# congestion of a trial global route, which the database does not keep
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/place/congestion.rpt -allow_congestion
