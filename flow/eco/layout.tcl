source flow/top/settings.tcl
source flow/eco/procs.tcl
set eco_build $::env(TOP_ECO_BUILD)
set reports $eco_build/finish
file mkdir $reports
set eco_clock [clock milliseconds]
set eco_times {}

# released layout with its extracted wires
read_stage finish {SS FF}
read_spef $build/finish/$design.spef
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
remove_fillers
set start_cells [snapshot_cells]
set start_nets [snapshot_nets]
set start_chain [trace_chain 8]
set chain_record [chain_record $start_chain]
puts "eco: [dict size $start_cells] cells, chain 8 holds [llength $start_chain] flops"
eco_step read

# patch
set patch [read_patch_json $::env(ECO_PATCH_JSON)]
global_route -start_incremental
source $::env(ECO_PATCH_TCL)
set gaps [close_chain_gaps $chain_record]
puts "eco: $gaps gaps of removed scan flops closed in chain 8"
eco_step patch

# new flops become scan flops, as after the 1.0 floorplan
# The swap replaces the instance and the clock and chain steps rewire it,
# which dont_touch forbids, so the flag is lifted until both are done.
set kept_flops {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend kept_flops [$inst getName]
  }
}
source flow/common/scan_swap.tcl

# new cells at the centroid of their pins
set changes [cell_changes $start_cells]
set new_cells [lmap name [dict get $changes added] {$block findInst $name}]
place_at_centroids $new_cells

# Legalizing some thousand new cells from their centroids packs them round
# the old logic, and global routing then overflows there. Such a patch is
# spread by global placement among the locked unchanged cells first.
set spread_cells 200
if {[llength $new_cells] > $spread_cells} {
  set locked [lock_unchanged $start_cells]
  global_placement -incremental -timing_driven -density $place_density
  unlock $locked
}
eco_step place

# new registers on leaves of their own below their gated tree, and in chain 8
set registers [patch_registers $patch]
foreach {name root} $registers {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "register $name of the patch is not in the layout"
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
}
set roots [dict create]
foreach {name root} $registers {
  dict lappend roots $root $name
}
set leaf_group 12
dict for {root names} $roots {
  connect_to_own_leaves $names $root $leaf_group
}
set chain [trace_chain 8]
foreach {name root} $registers {
  set inst [find_inst $name]
  if {[$inst findITerm SI] eq "NULL"} {
    puts "eco: register $name, [[$inst getMaster] getName] has no scan input and stays off the chain"
    continue
  }
  set neighbour [chain_insert $inst $chain]
  puts "eco: register $name chained ahead of $neighbour"
}
foreach name $kept_flops {
  [$block findInst $name] setDoNotTouch 1
}
legalize_changed $start_cells
eco_step scan_and_clock

# repair with the tree in place
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
puts "eco: after patch, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
# Repair may size and add cells only. Removed or rebuilt cells would count
# against the frozen placement.
set keep_cells {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
# The release left some ends under the margins, so an end is repaired only
# where it falls below the released worst slack as well.
set eco_setup_margin [expr {min($setup_margin, floor($start_setup))}]
set eco_hold_margin [expr {min($hold_margin, floor($start_hold))}]
set held [hold_untouched [touched_nets $start_cells $start_nets]]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin {*}$keep_cells
repair_timing -hold -hold_margin $eco_hold_margin {*}$keep_cells
release $held

# ends that still fail get one repair over the whole design, aimed at zero
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 {*}$keep_cells
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin 0 {*}$keep_cells
}
legalize_changed $start_cells
check_placement -verbose
eco_step repair

# wires of nets whose pins changed or moved are routed again
proc route_changed {start_cells start_nets reports} {
  global signal_layers fill_cells design tap_master rc_rules
  set block [ord::get_db_block]
  set touched [touched_nets $start_cells $start_nets]
  set destroyed 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [llength $touched] nets touched, wires of $destroyed destroyed"
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  eco_step global_route

  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set antenna_violations [check_antennas -report_file $reports/antenna.rpt]
  if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations after detailed route"
  }
  eco_step detailed_route

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  eco_step fill

  # The database is written ahead of extraction, which would drop the
  # router's patches.
  write_db $reports/$design.odb
  write_def $reports/$design.def
  write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $reports/$design.v

  extract_parasitics -ext_model_file $rc_rules
  write_spef $reports/$design.spef
  read_spef $reports/$design.spef
  eco_step extraction
  return $antenna_violations
}

set antenna_violations [route_changed $start_cells $start_nets $reports]
puts "eco: routed, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Ends that the routed wires take below zero get one more round on the
# extracted layout, by sizing and buffering with the rest in place.
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  set routed_cells [snapshot_cells]
  set routed_nets [snapshot_nets]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin {*}$keep_cells
  repair_timing -hold -hold_margin $eco_hold_margin {*}$keep_cells
  legalize_changed $start_cells
  check_placement -verbose
  eco_step routed_repair
  set antenna_violations [route_changed $routed_cells $routed_nets $reports]
  puts "eco: after the routed round, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
}

# frozen figures and slack
set changes [cell_changes $start_cells]
set patched [concat [dict get $changes added] [dict get $changes resized]]
set moved_unchanged {}
foreach name [dict get $changes moved] {
  if {$name ni $patched} {
    lappend moved_unchanged $name
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $start_nets $name] || [lindex [dict get $start_nets $name] 1] != [wire_length $net]} {
    incr rerouted
  }
}
set end_chain [trace_chain 8]
set chained_new 0
foreach inst $end_chain {
  if {![dict exists $start_cells [$inst getName]]} {
    incr chained_new
  }
}
set chained_removed 0
foreach entry $chain_record {
  if {[$block findInst [lindex $entry 0]] eq "NULL"} {
    incr chained_removed
  }
}
set drc_violations [llength [regexp -all -inline -line {^\s*violation type} [read [set channel [open $reports/drc.rpt]]]]]
close $channel

set report [open $reports/eco_report.txt w]
puts $report "patch $::env(ECO_PATCH_TCL)"
foreach key {added removed resized moved} {
  puts $report [format "cells %-8s %6d" $key [llength [dict get $changes $key]]]
}
puts $report [format "cells moved that the patch and repair left unchanged %d" [llength $moved_unchanged]]
puts $report [format "nets rerouted %6d" $rerouted]
puts $report [format "chain 8 flops %d, %d before, %d added, %d removed" [llength $end_chain] \
  [llength $start_chain] $chained_new $chained_removed]
puts $report [format "router violations %d" $drc_violations]
puts $report [format "antenna violations %d" $antenna_violations]
puts $report [format "setup wns %.1f ps, tns %.1f ps (1.0: %.1f ps)" [worst_slack -max] [total_negative_slack -max] $start_setup]
puts $report [format "hold wns %.1f ps, tns %.1f ps (1.0: %.1f ps)" [worst_slack -min] [total_negative_slack -min] $start_hold]
foreach corner {ss ff} {
  puts $report [format "corner %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $report "step times (s): $eco_times"
# Names are listed as sign-off prints them, without the escapes of the
# database, since its frozen exceptions are taken from these lines.
foreach key {added removed resized moved} {
  puts $report "$key: [join [lmap name [lsort [dict get $changes $key]] {string map {\\ {}} $name}] { }]"
}
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

if {[llength $moved_unchanged] > 0} {
  error "[llength $moved_unchanged] unchanged cells moved: [lrange $moved_unchanged 0 9]"
}
if {[llength $end_chain] != [llength $start_chain] + $chained_new - $chained_removed} {
  error "chain 8 holds [llength $end_chain] flops, not [llength $start_chain] + $chained_new - $chained_removed"
}
if {$drc_violations > 0} {
  error "$drc_violations router violations, see $reports/drc.rpt"
}
