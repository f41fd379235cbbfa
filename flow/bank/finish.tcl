source flow/bank/settings.tcl
set_thread_count $thread_count

read_db $build_dir/route/$design.odb

# fill
filler_placement $fill_cells
global_connect
check_placement

file mkdir $build_dir/finish
write_db $build_dir/finish/$design.odb
write_def $build_dir/finish/$design.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build_dir/finish/$design.v

# parasitics for flat timing at the top and for the timing views
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/finish/$design.spef

# abstract for the top
file mkdir $build_dir/abstract
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
