set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
set build $::env(TOP_BUILD)
set images $::env(TOP_IMAGES)
file mkdir $images

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_def $build/$::env(TOP_PICTURE_STAGE)/tce_top.def

# Display options given to one image stay for the next, so every image
# names all that it changes.
set width 1400
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
proc layers {names visible} {
  set options {}
  foreach name $names {
    lappend options -display_option [list Layers/$name $visible]
  }
  return $options
}

# whole die, partitions, spine cells and signal wires
save_image -width $width {*}[layers $signal_layers true] {*}[layers {M8 M9} false] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names true} $images/tce_top_layout.png

# small copy for the front page
save_image -width 360 {*}[layers $signal_layers true] {*}[layers {M8 M9} false] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names true} $images/tce_top_small.png

# supply mesh on M8 and M9
save_image -width $width {*}[layers $signal_layers false] {*}[layers {M8 M9} true] \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  $images/tce_top_mesh.png

# centre of the die, where the crossbar meets the partitions' pins
set die [[ord::get_db_block] getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
save_image -width $width {*}[layers $signal_layers true] {*}[layers {M8 M9} false] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -area [list [expr {$centre_x - 30}] [expr {$centre_y - 40}] [expr {$centre_x + 30}] [expr {$centre_y + 40}]] \
  $images/tce_top_centre.png
