source flow/top/settings.tcl
read_stage place {SS FF}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set die [$block getDieArea]
set axis_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set top_y [ord::dbu_to_microns [$die yMax]]

# The core clock enters on the north edge, runs down the spine axis to the
# die centre, and splits there into the north and south partition taps and
# the root of the spine's register tree. The taps sit on the axis level with
# the partitions' clock pins, so that each pair of partitions gets the same
# wire.
set bank_clock_pins {north {} south {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set row [expr {[ord::dbu_to_microns $y] > $centre_y ? "north" : "south"}]
  dict lappend bank_clock_pins $row [$inst getName]/clk
  dict set bank_clock_y $row [ord::dbu_to_microns $y]
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

set entry [insert_buffer -buffer_cell $trunk_buffer -net clk -location [list $axis_x [expr {$top_y - 4}]] \
  -buffer_name clk_entry -net_name clk_trunk]
set root [insert_buffer -buffer_cell $trunk_buffer -net [output_net $entry] -location [list $axis_x $centre_y] \
  -buffer_name clk_root -net_name clk_centre]
set centre_net [output_net $root]
set bank_sinks [concat {*}[dict values $bank_clock_pins]]
set spine_sinks {}
foreach pin [get_pins -of_objects $centre_net -filter "direction == input"] {
  if {[get_full_name $pin] ni $bank_sinks} {
    lappend spine_sinks $pin
  }
}
foreach row {north south} {
  insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins [dict get $bank_clock_pins $row]] \
    -location [list $axis_x [dict get $bank_clock_y $row]] -buffer_name clk_$row -net_name clk_$row
}
set spine_tap [insert_buffer -buffer_cell $trunk_buffer -load_pins $spine_sinks \
  -location [list $axis_x $centre_y] -buffer_name clk_spine -net_name clk_spine]

# spine clock gates beside the tap
foreach gate [get_cells -quiet {u_spine.*u_icg}] {
  set inst [$block findInst [get_full_name $gate]]
  $inst setLocation [ord::microns_to_dbu $axis_x] [ord::microns_to_dbu $centre_y]
  $inst setPlacementStatus PLACED
}
set trunk_cells [get_cells {clk_entry* clk_root* clk_north* clk_south* clk_spine*}]
set_dont_touch $trunk_cells
detailed_placement

# trees below the spine tap and for the ring clock
# A grade may keep the tree to one threshold voltage (clock_tree_dont_use),
# so that the gated branches keep their place against the rest at every
# corner.
if {[info exists clock_tree_dont_use]} {
  set_dont_use $clock_tree_dont_use
}
set gated_nets [lmap gate [get_cells -quiet {u_spine.*u_icg}] {get_full_name [output_net $gate]}]
set tree_root_buffer $trunk_buffer
if {[info exists clock_tree_root_buffer]} {
  set tree_root_buffer $clock_tree_root_buffer
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -root_buf $tree_root_buffer -max_skew $clock_max_skew
clock_tree_synthesis -clk_nets [list [get_full_name [output_net $spine_tap]] ring_clk] \
  -buf_list $clock_buffers -root_buf $tree_root_buffer -max_skew $clock_max_skew
if {[info exists clock_tree_dont_use]} {
  unset_dont_use $clock_tree_dont_use
  set_dont_use $dont_use_cells
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair behind the tree
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set reports $build/cts
file mkdir $reports
report_clock_latency -include_internal_latency > $reports/latency.txt
report_clock_skew > $reports/skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency

write_stage cts
