set block [ord::get_db_block]

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set name [$inst getName]_[[$iterm getMTerm] getName]_scan
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# clock port that reaches a net through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_port_of_net
  set start $net
  if {[info exists clock_port_of_net($start)]} {
    return $clock_port_of_net($start)
  }
  set port ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  set clock_port_of_net($start) $port
  return $port
}

# scan flops by clock domain, with their places after global placement
set dbu [$block getDbUnitsPerMicron]
set flops [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_domains $port]} {
    error "scan flop [$inst getName] has clock '$port', which no chain takes"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# a domain with two chains is split at the median height, north half first
set chains [dict create]
dict for {port members} $flops {
  set numbers [dict get $scan_domains $port]
  set members [lsort -real -decreasing -index 2 $members]
  set count [llength $numbers]
  set size [expr {([llength $members] + $count - 1) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    dict set chains [lindex $numbers $k] [lrange $members [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
  }
}

# serpentine by bands from the south-east corner, where the scan pins are
dict for {number members} $chains {
  set bands [dict create]
  foreach member $members {
    dict lappend bands [expr {int([lindex $member 2] / $scan_band_height)}] $member
  }
  set order {}
  set eastward 0
  foreach band [lsort -integer [dict keys $bands]] {
    if {$eastward} {
      set row [lsort -real -increasing -index 1 [dict get $bands $band]]
    } else {
      set row [lsort -real -decreasing -index 1 [dict get $bands $band]]
    }
    foreach member $row {
      lappend order [lindex $member 0]
    }
    set eastward [expr {!$eastward}]
  }

  # Where registers sit behind their own clock gates, the flops of one gate
  # are kept together in the chain, groups in the order of their mean place
  # along the serpentine. A shift hop between two gates' subtrees carries
  # their skew and derate, and most such hops needed a hold buffer.
  if {$scan_group_by_clock_gate} {
    set groups [dict create]
    set rank 0
    foreach inst $order {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      set gate [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
      dict lappend groups $gate [list $inst $rank]
      incr rank
    }
    set keyed {}
    dict for {gate members} $groups {
      set total 0
      foreach member $members {
        incr total [lindex $member 1]
      }
      lappend keyed [list [expr {double($total) / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
      foreach member [lindex $group 1] {
        lappend order [lindex $member 0]
      }
    }
    puts "scan chain $number: [dict size $groups] clock gate groups"
  }

  # a chain never ends on a synchronizer's first stage, which would time a
  # crossing to the scan output
  set turns 0
  while {[string match $sync_first_stage_pattern [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    if {[incr turns] > [llength $order]} {
      error "chain $number holds only first stages of synchronizers"
    }
  }

  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net [$inst findITerm QN]]
  }

  # the scan output keeps its port buffer, which now listens to the last flop
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set driver_inst [[[$scan_out getNet] getFirstOutput] getInst]
  set inputs {}
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 0} {
    $scan_out disconnect
    $scan_out connect $net
  } elseif {[llength $inputs] == 1} {
    set input [lindex $inputs 0]
    $input disconnect
    $input connect $net
  } else {
    error "scan_out\[$number\] is driven by [$driver_inst getName], neither a tie nor a buffer"
  }
  puts "scan chain $number: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
