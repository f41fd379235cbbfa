proc eco_step {label} {
  global eco_clock eco_times
  set now [clock milliseconds]
  set seconds [format %.1f [expr {($now - $eco_clock) / 1000.0}]]
  lappend eco_times $label $seconds
  puts "eco step: $label $seconds s"
  set eco_clock $now
}

# The router's Tcl has no JSON package, so Python turns the file into a
# command that builds the dict.
proc read_patch_json {file} {
  return [subst [exec python3 flow/eco/patch_json.py $file]]
}

# JSON gives names as written, the database keeps brackets escaped
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [regsub -all {([][])} $name {\\\1}]]
  }
  return $net
}

proc entry_name {entry} {
  if {[llength $entry] > 1} {
    foreach field {instance name} {
      if {[dict exists $entry $field]} {
        return [dict get $entry $field]
      }
    }
  }
  return $entry
}

# each new register with the gated clock net whose tree must reach it
proc patch_registers {patch} {
  set registers {}
  foreach key {registers_added registers new_registers} {
    if {![dict exists $patch $key]} {
      continue
    }
    foreach entry [dict get $patch $key] {
      set name [entry_name $entry]
      set net ""
      foreach field {gated_clock_net clock_gate clock_gate_net clock_net} {
        if {![dict exists $entry $field]} {
          continue
        }
        set value [dict get $entry $field]
        if {$field eq "clock_gate"} {
          set gate [find_inst $value]
          if {$gate ne "NULL"} {
            set net [[[$gate findITerm GCLK] getNet] getName]
          }
        } elseif {[find_net $value] ne "NULL"} {
          set net [[find_net $value] getName]
        }
        if {$net ne ""} {
          break
        }
      }
      if {$net eq ""} {
        error "register $name in the patch names no clock gate or gated net of the layout"
      }
      lappend registers $name $net
    }
  }
  return $registers
}

# start state
proc is_fill {inst} {
  global fill_cells
  return [expr {[[$inst getMaster] getName] in $fill_cells}]
}

proc cell_state {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

proc snapshot_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} {
      dict set cells [$inst getName] [cell_state $inst]
    }
  }
  return $cells
}

proc net_connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}

proc snapshot_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [list [net_connections $net] [wire_length $net]]
  }
  return $nets
}

# cells by their fate since the start
proc cell_changes {start} {
  set changes [dict create added {} removed {} resized {} moved {}]
  set now [snapshot_cells]
  dict for {name state} $now {
    if {![dict exists $start $name]} {
      dict lappend changes added $name
      continue
    }
    set before [dict get $start $name]
    if {[lindex $before 0] ne [lindex $state 0]} {
      dict lappend changes resized $name
    }
    if {[lrange $before 1 end] ne [lrange $state 1 end]} {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $start {
    if {![dict exists $now $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# nets whose connections differ from the start, or that reach a new cell
proc touched_nets {start_cells start_nets} {
  set block [ord::get_db_block]
  set touched [dict create]
  set changes [cell_changes $start_cells]
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $start_nets $name] || [lindex [dict get $start_nets $name] 0] ne [net_connections $net]} {
      dict set touched $name 1
    }
  }
  return [dict keys $touched]
}

# Repair sees the whole design, and resizes and buffers far from the patch
# where its own estimates differ from the release. Every net that the patch
# left alone, and every cell on none of the patched nets, is held with
# dont_touch while repair runs, so that it works on the patch alone.
proc hold_untouched {touched} {
  set free [dict create]
  foreach name $touched {
    dict set free $name 1
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      continue
    }
    set patched 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $free [$net getName]]} {
        set patched 1
        break
      }
    }
    if {!$patched} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

proc is_clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {CLK GCLK} || [$iterm getSigType] eq "CLOCK"}]
}

# centroid of the placed pins that a cell's signal nets reach
proc pin_centroid {inst {wide_nets 0}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [is_clock_pin $iterm]} {
      continue
    }
    # wide nets such as resets and enables say little about a good place
    if {!$wide_nets && [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# A chain of new cells only finds its centre once its neighbours are placed,
# so the cells are placed in rounds, with wide nets counted only where
# nothing else is left.
proc place_at_centroids {insts} {
  set waiting $insts
  set wide_nets 0
  while {[llength $waiting] > 0} {
    set next {}
    set places {}
    foreach inst $waiting {
      set centre [pin_centroid $inst $wide_nets]
      if {$centre eq ""} {
        lappend next $inst
      } else {
        lappend places $inst $centre
      }
    }
    foreach {inst centre} $places {
      set master [$inst getMaster]
      lassign $centre x y
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    if {[llength $places] == 0} {
      if {$wide_nets} {
        error "no placed pin leads to [lmap inst $next {$inst getName}]"
      }
      set wide_nets 1
    }
    set waiting $next
  }
}

# Unchanged cells are locked around each legalization, so that only new and
# resized cells move.
proc lock_unchanged {start} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start $name]} {
      continue
    }
    if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Repair may shift cells along late paths. An unchanged cell that it moved
# goes back to its released place before legalization.
proc restore_unchanged {start} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
      continue
    }
    lassign [dict get $start $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      continue
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
  }
  return $restored
}

proc legalize_changed {start} {
  set restored [restore_unchanged $start]
  if {$restored > 0} {
    puts "eco: $restored unchanged cells put back in their released places"
  }
  set locked [lock_unchanged $start]
  detailed_placement
  unlock $locked
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

# nets below a gated clock that reach register clock pins directly
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![is_clock_pin $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance_to_net {net x y} {
  set best inf
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isPlaced]} {
      continue
    }
    lassign [$iterm getAvgXY] found px py
    if {$found} {
      set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
  }
  return $best
}

proc leaf_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
      incr sinks
    }
  }
  return $sinks
}

# A leaf takes new registers only up to the load of the fullest leaf of its
# tree as released. Without the limit one leaf takes most registers of a
# large patch, and its late clock then costs setup and hold buffers.
proc connect_to_leaf {inst root_name} {
  global leaf_limit
  set root [find_net $root_name]
  if {![info exists leaf_limit($root_name)]} {
    set leaf_limit($root_name) 0
    foreach leaf [clock_leaves $root] {
      set leaf_limit($root_name) [expr {max($leaf_limit($root_name), [leaf_sinks $leaf])}]
    }
  }
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach leaf [clock_leaves $root] {
    if {[leaf_sinks $leaf] >= $leaf_limit($root_name)} {
      continue
    }
    set distance [distance_to_net $leaf $x $y]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "every leaf of the gated clock $root_name is full or reaches no register"
  }
  $clock_pin connect $best
  return [$best getName]
}

# the clock gate above a register, empty for an ungated one
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} {
      return [$driver_inst getName]
    }
    if {![is_buffer $driver_inst]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# scan pins and ports that a net reaches through buffers, hold cells included
proc scan_reach {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# flops of a chain in shift order, from its scan input to its scan output
proc trace_chain {number} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set end "scan_out\[$number\]"
  set chain {}
  while 1 {
    set next {}
    set done 0
    foreach item [scan_reach $net] {
      if {[string match *dbBTerm* $item]} {
        if {[$item getName] eq $end} {
          set done 1
        }
      } else {
        lappend next $item
      }
    }
    if {$done && [llength $next] == 0} {
      return $chain
    }
    if {[llength $next] != 1} {
      error "chain $number breaks after [llength $chain] flops at net [$net getName]"
    }
    set inst [[lindex $next 0] getInst]
    lappend chain $inst
    if {[llength $chain] > 100000} {
      error "chain $number loops"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $number ends on [$inst getName], whose QN is open"
    }
  }
}

proc chain_record {chain} {
  set record {}
  foreach inst $chain {
    lappend record [list [$inst getName] [[[$inst findITerm SI] getNet] getName] [[[$inst findITerm QN] getNet] getName]]
  }
  return $record
}

# Flops that the patch removes leave a gap in the chain, unless the patch
# closed it itself. The scan path behind each gap is moved onto the net that
# fed the first removed flop.
proc close_chain_gaps {record} {
  if {![catch {trace_chain 8}]} {
    return 0
  }
  set closed 0
  set gap_start ""
  foreach entry $record {
    lassign $entry name si_net qn_net
    if {[find_inst $name] eq "NULL"} {
      if {$gap_start eq ""} {
        set gap_start $si_net
      }
      set gap_end $qn_net
      continue
    }
    if {$gap_start ne ""} {
      close_gap $gap_start $gap_end $name
      incr closed
      set gap_start ""
    }
  }
  if {$gap_start ne ""} {
    close_gap $gap_start $gap_end ""
    incr closed
  }
  return $closed
}

proc close_gap {source_name open_name successor} {
  set block [ord::get_db_block]
  set source [$block findNet $source_name]
  if {$source eq "NULL" || [$source getFirstOutput] eq "NULL"} {
    error "net $source_name, which fed a removed scan flop, is gone or has no driver"
  }
  set open [$block findNet $open_name]
  if {$open ne "NULL" && [$open getFirstOutput] eq "NULL"} {
    foreach iterm [$open getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "SI" && ![is_buffer $inst]} {
        error "net $open_name of a removed scan flop still reaches [$inst getName]"
      }
      $iterm disconnect
      $iterm connect $source
    }
    foreach bterm [$open getBTerms] {
      $bterm disconnect
      $bterm connect $source
    }
    odb::dbNet_destroy $open
    return
  }
  if {$successor eq ""} {
    error "the chain behind removed scan flops ends on net $open_name, which the patch changed"
  }
  set scan_input [[find_inst $successor] findITerm SI]
  set net [$scan_input getNet]
  if {$net ne "NULL"} {
    if {[$net getFirstOutput] ne "NULL"} {
      error "scan input of $successor is driven, yet chain 8 is broken"
    }
    $scan_input disconnect
  }
  $scan_input connect $source
}

# A new flop goes into the chain just ahead of the nearest flop of its clock
# gate, so that the chain still takes one gate after another.
proc chain_insert {inst chain} {
  set gate [clock_gate_of $inst]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach pass {gate any} {
    foreach other $chain {
      if {$pass eq "gate" && [clock_gate_of $other] ne $gate} {
        continue
      }
      lassign [$other getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  set neighbour_si [$best findITerm SI]
  set chain_net [$neighbour_si getNet]
  $neighbour_si disconnect
  [$inst findITerm SI] connect $chain_net
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  $neighbour_si connect [$output getNet]

  # scan enable from the neighbour's branch of the scan_en tree
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne "NULL"} {
    $enable disconnect
  }
  $enable connect [[$best findITerm SE] getNet]
  return [$best getName]
}

# New registers get leaf buffers of their own, each a sibling of the released
# leaf nearest to its group, so that their clock arrives as the leaves' does
# and no released leaf carries more load than before.
proc connect_to_own_leaves {names root_name group_size} {
  set block [ord::get_db_block]
  set root [find_net $root_name]
  set leaves [clock_leaves $root]
  if {[llength $leaves] == 0} {
    error "the gated clock $root_name has no leaf"
  }
  set pending {}
  foreach name $names {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    lappend pending [list $name $x $y]
  }
  set pending [lsort -real -index 1 $pending]
  set groups {}
  while {[llength $pending] > 0} {
    set seed [lindex $pending 0]
    set ranked {}
    foreach entry $pending {
      lappend ranked [list [expr {abs([lindex $entry 1] - [lindex $seed 1]) + abs([lindex $entry 2] - [lindex $seed 2])}] $entry]
    }
    set ranked [lsort -real -index 0 $ranked]
    set group [lmap item [lrange $ranked 0 [expr {$group_size - 1}]] {lindex $item 1}]
    lappend groups $group
    set taken [lmap entry $group {lindex $entry 0}]
    set pending [lmap entry $pending {expr {[lindex $entry 0] in $taken ? [continue] : $entry}}]
  }
  set index 0
  set buffers {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set x [expr {round($sum_x / [llength $group])}]
    set y [expr {round($sum_y / [llength $group])}]
    set nearest ""
    set best inf
    foreach leaf $leaves {
      set distance [distance_to_net $leaf $x $y]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set driver [[$nearest getFirstOutput] getInst]
    set master [$driver getMaster]
    set input_net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq "" || $input_net eq "NULL"} {
      error "leaf [$nearest getName] of $root_name has no driving buffer"
    }
    incr index
    set buffer [odb::dbInst_create $block $master "eco_clock_leaf_$index"]
    set net [odb::dbNet_create $block "eco_clock_leaf_net_$index"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach entry $group {
      set clock_pin [[find_inst [lindex $entry 0]] findITerm CLK]
      if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
      }
      $clock_pin connect $net
    }
    puts "eco: leaf [$buffer getName] ([$master getName]) beside [$nearest getName], [llength $group] registers"
    lappend buffers [$buffer getName]
  }
  return $buffers
}
