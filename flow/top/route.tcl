source flow/top/settings.tcl
read_stage cts {SS FF}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# global route and repair on its wires
set reports $build/route
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# The database is written ahead of extraction, which would drop the
# router's patches.
write_stage route

# reports
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/$design.spef
read_spef $reports/$design.spef
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
