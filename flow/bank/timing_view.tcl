source flow/bank/settings.tcl
set_thread_count $thread_count

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $build_dir/finish/$design.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/finish/$design.spef

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build_dir/abstract/${design}_$corner.lib
