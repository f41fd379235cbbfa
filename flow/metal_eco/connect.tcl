# Metal-only change on a routed base, first step: spare cells take the new
# gates and are wired to their nets. No cell is placed, moved, resized or
# removed.
set level $::env(METAL_ECO_LEVEL)
if {$level eq "bank"} {
  source flow/bank/settings.tcl
  set_thread_count $thread_count
  read_libraries [list $setup_corner $hold_corner]
  set sdc_file $sdc
} else {
  source flow/top/settings.tcl
  read_top_libraries {SS FF}
  set sdc_file $::env(TOP_SDC)
}
source flow/eco/procs.tcl
set start $::env(METAL_ECO_START)
set out $::env(METAL_ECO_BUILD)/finish
file mkdir $out
set eco_clock [clock milliseconds]
set eco_times {}

read_db $start/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $start/$design.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
eco_step read

# the change, resolved against this netlist
source $::env(METAL_ECO_PATCH)

# free spares of each kind, by query: a spare is free while every input is tied
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match "${::spare_prefix}*" [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set free [dict create]
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}*" [$inst getName]] && [$inst getMaster] ne $tie_master
      && [spare_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
dict for {master insts} $free {
  puts "metal eco: [llength $insts] free spares $master"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# points that a gate should lie near: drivers of its existing inputs, the
# pins it will drive, and the gates of the change already placed on spares
set targets [dict create]
foreach move $eco_moves {
  lassign $move inst_name pin net
  if {![string match @* $net]} {
    dict lappend targets $net [inst_centre [find_inst $inst_name]]
  }
}
proc gate_points {gate assigned} {
  global block targets
  lassign $gate name cell pins output
  set points {}
  if {[dict exists $targets $output]} {
    lappend points {*}[dict get $targets $output]
  }
  foreach {pin net} $pins {
    if {[dict exists $assigned $net]} {
      lappend points [inst_centre [dict get $assigned $net]]
    } elseif {![string match eco_* $net]} {
      set driver [[$block findNet $net] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend points [inst_centre [$driver getInst]]
      }
    }
  }
  foreach other $::eco_gates {
    lassign $other other_name other_cell other_pins other_output
    if {[dict exists $assigned $other_output] && [lsearch -exact $other_pins $output] >= 0} {
      lappend points [inst_centre [dict get $assigned $other_output]]
    }
  }
  return $points
}

# each gate on the nearest free spare of its kind, those with the most
# known neighbours first
set assigned [dict create]
set pending $eco_gates
while {[llength $pending] > 0} {
  set best ""
  set best_points {}
  foreach gate $pending {
    set points [gate_points $gate $assigned]
    if {[llength $points] > [llength $best_points]} {
      set best $gate
      set best_points $points
    }
  }
  if {$best eq ""} {
    error "metal eco: no gate of the change has a known neighbour: [lmap gate $pending {lindex $gate 0}]"
  }
  lassign $best name cell pins output
  set x 0
  set y 0
  foreach point $best_points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $best_points]}]
  set y [expr {$y / [llength $best_points]}]
  if {![dict exists $free $cell] || [llength [dict get $free $cell]] == 0} {
    error "metal eco: no free spare $cell for $name"
  }
  set nearest ""
  set nearest_distance 0
  foreach inst [dict get $free $cell] {
    lassign [inst_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $nearest]
  dict set assigned $output $nearest
  dict set placement $name [list [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  set pending [lsearch -all -inline -not -exact $pending $best]
}
eco_step assign

# Connections: spare inputs leave their tie, outputs drive the new nets.
# A spare and its tie net are dont_touch, so the flag is lifted while they
# are wired and then set again.
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
set touched [dict create]
set lost [dict create]
foreach gate $eco_gates {
  lassign $gate name cell pins output
  set inst [dict get $assigned $output]
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set tie_net [$iterm getNet]
    dict set touched [$tie_net getName] 1
    dict set lost [$tie_net getName] 1
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $tie_net setDoNotTouch 1
    $iterm connect [eco_net $net_name]
    dict set touched $net_name 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [eco_net $output]
      dict set touched $output 1
    }
  }
  $inst setDoNotTouch 1
}
# Pins tied to a level: low from the nearest tie cell, high from a free
# inverter whose input keeps its tie.
proc nearest {insts point} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set tie_cells {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tie_master && [string match "${spare_prefix}*" [$inst getName]]} {
    lappend tie_cells $inst
  }
}
set high_drivers {}
set tie_reach [expr {round(20 * $dbu)}]
proc tie_net {level point} {
  global tie_cells high_drivers free tie_reach touched
  if {$level eq "@tie0"} {
    set net [[[nearest $tie_cells $point] findITerm L] getNet]
    $net setDoNotTouch 0
    return $net
  }
  set driver [nearest $high_drivers $point]
  if {$driver ne ""} {
    lassign [inst_centre $driver] x y
    if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $tie_reach} {
      return [[$driver findITerm Y] getNet]
    }
  }
  set driver [nearest [dict get $free INVx2_ASAP7_75t_R] $point]
  dict set free INVx2_ASAP7_75t_R [lsearch -all -inline -not -exact [dict get $free INVx2_ASAP7_75t_R] $driver]
  lappend high_drivers $driver
  set net [eco_net eco_high_[llength $high_drivers]]
  $driver setDoNotTouch 0
  [$driver findITerm Y] connect $net
  $driver setDoNotTouch 1
  dict set ::placement eco_high_[llength $high_drivers] [list [$driver getName] 0.0]
  return $net
}

foreach move $eco_moves {
  lassign $move inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[string match @* $net_name]} {
    set old_net [$iterm getNet]
    dict set touched [$old_net getName] 1
    dict set lost [$old_net getName] 1
    $iterm disconnect
    set net [tie_net $net_name [inst_centre [find_inst $inst_name]]]
    $iterm connect $net
    dict set touched [$net getName] 1
    if {[string match "${spare_prefix}*" [$net getName]]} {
      $net setDoNotTouch 1
    }
    continue
  }
  dict set touched [[$iterm getNet] getName] 1
  dict set lost [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  dict set touched $net_name 1
}
eco_step connect

# Nets whose pins changed are routed in a session of their own
# (flow/metal_eco/route.tcl), where every other net is held as special
# wiring, so that they keep below metal_eco_top_layer and nothing else
# moves. A net that lost a pin is routed anew, since its old wire reaches
# that pin; one that only gained pins keeps its wire and gets branches.
foreach name [dict keys $lost] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $out/touched.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
write_def $out/connected.def
puts "metal eco: [dict size $touched] nets touched, [dict size $lost] of them routed anew"
eco_step connect_written

set channel [open $out/assignment.txt w]
dict for {master insts} $free {
  puts $channel "spares left $master [llength $insts]"
}
dict for {name entry} $placement {
  puts $channel [format "gate %-20s on %-24s %.1f um from its neighbours' centre" $name {*}$entry]
}
puts $channel "spares used [expr {[llength $eco_gates] + [llength $high_drivers]}]"
puts $channel "pins moved [llength $eco_moves]"
puts $channel [format "base setup %.1f ps, hold %.1f ps" $start_setup $start_hold]
close $channel
