source flow/bank/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries $setup_corner
read_verilog $netlist
link_design $design
read_sdc $sdc

# outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $bank_width $bank_height] \
  -core_area [list 0 0 $bank_width $bank_height]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories by master and by the number in their instance name
set memories [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $macro_masters $master] < 0} {
    continue
  }
  if {![regexp {(counter|trigger)_sram([0-9])} [$inst getName] -> kind number]} {
    error "memory [$inst getName] has no counter_sram or trigger_sram number in its name"
  }
  dict set memories ${kind}_sram$number $inst
}
if {[dict size $memories] != 6} {
  error "expected 6 memories, found [dict size $memories]: [dict keys $memories]"
}

# memory columns along the west edge, pins facing east
set column 0
foreach stack $macro_columns {
  set x [expr {$column * $column_pitch}]
  set y $column_bottom
  foreach name [lreverse $stack] {
    set inst [dict get $memories $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $macro_orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $macro_stack_gap}]
  }
  incr column
}

# signal pins on the spine side
set pin_x [expr {$bank_width - [lindex $bank_pin_size 0] / 2}]
set table_pins {}
foreach {group pin y} $bank_pin_table {
  place_pin -pin_name $pin -layer $bank_pin_layer -location [list $pin_x $y] \
    -pin_size $bank_pin_size
  lappend table_pins $pin
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $table_pins $name] < 0} {
    error "port $name has no place in the pin table"
  }
}

# rows and taps; the row pieces left in the pin channels between columns are
# narrower than the least width and dropped, so those channels carry wires only
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $pin_keepout -halo_width_y $macro_halo \
  -row_min_width $row_min_width

source flow/common/scan_swap.tcl

# starting utilization against the planned one
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
puts [format "starting utilization %.1f%%, planned %d%%" $utilization $utilization_target]

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
