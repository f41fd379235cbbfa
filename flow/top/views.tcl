source flow/top/settings.tcl

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_stage finish [list $corner]
read_spef $build/finish/$design.spef

file mkdir $build/abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build/abstract/${design}_$corner.lib
