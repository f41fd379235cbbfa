# The constraints switch by SIGNOFF_MODE and take their port budgets from the
# clock tree, so each mode is read on the finished layout and written out
# resolved. All corners are loaded, so that the reference pin of the port
# delays is right at every corner.
set level $::env(VIEW_LEVEL)
set mode $::env(SIGNOFF_MODE)
set corners {SS FF TT}

if {$level eq "tce_top"} {
  source flow/top/settings.tcl
  read_top_libraries $corners
  set build_dir $build
  set sdc $::env(TOP_SDC)
} else {
  source flow/bank/settings.tcl
  set_thread_count $thread_count
  read_libraries $corners
}
read_db $build_dir/finish/$design.odb
foreach corner $corners {
  read_spef -corner [string tolower $corner] $build_dir/finish/$design.spef
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

file mkdir $build_dir/abstract
write_sdc $build_dir/abstract/${design}_$mode.sdc
