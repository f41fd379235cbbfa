set block [ord::get_db_block]

# clock port behind buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  return [$iterm getNet]
}

# Flops are taken in strips one band high, snaking across each strip, up
# the west half of the die and back down the east half, so that a chain
# starts and ends beside the scan pins on the south edge.
proc snake_order {insts axis strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set west [expr {$x < $axis}]
    set row [expr {int($y / $strip)}]
    if {!$west} {
      set row [expr {100000 - $row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$west ? 0 : 1}] $row $along $inst]
  }
  set order [lsort -integer -index 2 $keyed]
  set order [lsort -integer -index 1 $order]
  set order [lsort -integer -index 0 $order]
  set chain [lmap item $order {lindex $item 3}]

  # no chain may end on the first stage of a synchronizer
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [string match $::sync_first_stage [[lindex $chain $last] getName]]} {
    incr last -1
  }
  return [concat [lreplace $chain $last $last] [lindex $chain $last]]
}

# the clock gate that drives a flop, empty for an ungated flop
proc clock_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc link_chain {chain first_net} {
  set net $first_net
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [flop_output $inst]
  }
  return $net
}

# scan flops by clock domain
set core {}
set ring {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  switch [clock_root [$inst findITerm CLK]] {
    clk {lappend core $inst}
    ring_clk {lappend ring $inst}
    default {error "scan flop [$inst getName] has no clock port that a chain takes"}
  }
}
set axis [expr {[[$block getDieArea] xMax] / 2}]
set strip [ord::microns_to_dbu $scan_strip]
# Chain 8 takes the flops of one clock gate after another, so that nearly
# every shift path runs between flops of one gated tree. A path between two
# gated trees shares only the tap tree above the gates, and needs hold
# buffers for the skew and derates below them.
set gated {}
foreach inst $core {
  dict lappend gated [clock_gate $inst] $inst
}
set core {}
foreach gate [lsort [dict keys $gated]] {
  lappend core {*}[snake_order [dict get $gated $gate] $axis $strip]
}
set ring [snake_order $ring $axis $strip]

# Segments of the spine's core flops behind the partitions' core chains,
# so that the nine core chains come out equal (spine_scan_segments). Each
# segment is a run of the gated order, given to the partition chain whose
# pin lies nearest its centre. They go behind and not ahead, so that every
# partition input keeps the net that the RTL gives it, as for chain 9.
if {[info exists spine_scan_segments] && $spine_scan_segments} {
  set segment [expr {([llength $core] - $partition_chain_flops) / 9}]
  set runs {}
  for {set index 0} {$index < 8} {incr index} {
    set run [lrange $core [expr {$index * $segment}] [expr {($index + 1) * $segment - 1}]]
    set x 0
    set y 0
    foreach inst $run {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend runs [list $run [expr {$x / [llength $run]}] [expr {$y / [llength $run]}]]
  }
  set core [lrange $core [expr {8 * $segment}] end]

  for {set port 0} {$port < 8} {incr port} {
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set port_net [$scan_out getNet]
    set pins {}
    foreach iterm [$port_net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $bank_master} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] != 1} {
      error "scan: scan_out\[$port\] is driven by [llength $pins] partition pins"
    }
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $runs]} {incr index} {
      lassign [lindex $runs $index] run run_x run_y
      set distance [expr {abs($run_x - $pin_x) + abs($run_y - $pin_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set run [lindex [lindex $runs $best] 0]
    set runs [lreplace $runs $best $best]

    # the port's net keeps no name of the port's, so that no reader of the
    # layout takes the partition pin for the port's driver
    set partition_net [odb::dbNet_create $block scan_chain${port}_partition]
    set pin [lindex $pins 0]
    $pin disconnect
    $pin connect $partition_net
    set last_net [link_chain $run $partition_net]
    $scan_out disconnect
    odb::dbNet_destroy $port_net
    $scan_out connect $last_net
    puts "scan: chain $port ends on [llength $run] spine flops behind [[$pin getInst] getName]"
  }
}

# chain 8, spine core flops, in place of the tie on scan_out[8]
set scan_out [$block findBTerm {scan_out[8]}]
set tie_net [$scan_out getNet]
foreach iterm [$tie_net getITerms] {
  odb::dbInst_destroy [$iterm getInst]
}
set scan_in [$block findBTerm {scan_in[8]}]
if {[$scan_in getNet] eq "NULL"} {
  $scan_in connect [odb::dbNet_create $block scan_in_8]
}
set last_net [link_chain $core [$scan_in getNet]]
$scan_out disconnect
odb::dbNet_destroy $tie_net
$scan_out connect $last_net

# chain 9, the partitions' ring chains and then the spine's ring flops, so
# that every partition pin keeps the net that the RTL gives it
set scan_out [$block findBTerm {scan_out[9]}]
set port_net [$scan_out getNet]
set partition_net [odb::dbNet_create $block scan_chain9_partitions]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $partition_net
}
set last_net [link_chain $ring $partition_net]
$scan_out disconnect
odb::dbNet_destroy $port_net
$scan_out connect $last_net

puts "scan: chain 8 holds [llength $core] flops, chain 9 ends on [llength $ring] spine flops after the partitions"
