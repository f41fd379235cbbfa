source flow/bank/settings.tcl
set_thread_count $thread_count

read_libraries [list $setup_corner $hold_corner]
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
file mkdir $build_dir/route

# global route; an overflow stops the stage before detailed routing
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
global_route -start_incremental
# Sign-off judges slew in shift mode too, where the SRAM enables that test_mode
# gates switch, so the design rules are repaired with test_mode free.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# detailed route
lassign [split $signal_layers -] lowest_layer highest_layer
detailed_route -output_drc $build_dir/route/drc.rpt \
  -bottom_routing_layer $lowest_layer -top_routing_layer $highest_layer -verbose 1
check_antennas

# timing on extracted wires, read back for each corner
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route/$design.spef
foreach corner [list $setup_corner $hold_corner] {
  read_spef -corner [string tolower $corner] $build_dir/route/$design.spef
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/route/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/route/hold_paths.txt

write_db $build_dir/route/$design.odb
write_def $build_dir/route/$design.def
