source flow/top/settings.tcl
read_stage $::env(TOP_FINISH_SOURCE) {SS FF TT}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage finish
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build/finish/$design.v

# drop estimate at the typical corner
set_layer_rc -layer M8 -resistance [dict get $mesh_resistance M8]
set_layer_rc -layer M9 -resistance [dict get $mesh_resistance M9]
foreach bank [get_cells -filter "ref_name == $bank_master" *] {
  set_pdnsim_inst_power -inst [get_full_name $bank] -power $bank_power -corner tt
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner tt -vsrc $build/pdn/$net.sources \
    -voltage_file $build/finish/$net.voltage.csv
}

# parasitics for flat timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/finish/$design.spef
read_spef $build/finish/$design.spef
report_worst_slack -max
report_worst_slack -min
