source flow/bank/settings.tcl
set_thread_count $thread_count

read_libraries [list $setup_corner $hold_corner]
read_db $build_dir/place/$design.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# The memories' clock pins are taken off the clock net while the tree is
# built. Left on, they get a tree of their own that runs well ahead of the
# flops, and hold repair at their inputs then needs far more buffers.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend memory_clocks $pin
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# Each memory gets a clock buffer of its own, fed from the net ahead of the
# nearest leaf buffer, so that it switches with the flops next to it. Its
# clock pin loads 25 fF, which a shared leaf would drive late. Leaves below
# a register clock gate are passed over, since the memories run on the root
# gate's clock.
proc below_register_gate {leaf} {
  if {[string match ICG* [[$leaf getMaster] getName]]} {
    return [expr {[$leaf getName] ne $::memory_clock_gate}]
  }
  set inst $leaf
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [expr {[$inst getName] ne $::memory_clock_gate}]
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver ne "NULL" && ![below_register_gate [$driver getInst]]} {
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
}
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set count 0
foreach pin $memory_clocks {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e12
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer$count]
  set memory_net [odb::dbNet_create $block memory_clock$count]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  puts "[[$pin getInst] getName] clock from [$buffer getName] beside [$nearest getName], [expr {$nearest_distance / 1000.0}] um away"
  incr count
}
detailed_placement

# port budgets follow the tree once it stands
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# reports
file mkdir $build_dir/cts
estimate_parasitics -placement
report_design_area
report_clock_skew > $build_dir/cts/clock_skew.txt
report_clock_latency > $build_dir/cts/clock_latency.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/cts/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $build_dir/cts/hold_paths.txt

write_db $build_dir/cts/$design.odb
write_def $build_dir/cts/$design.def
