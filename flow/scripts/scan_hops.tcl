source flow/bank/settings.tcl

# Counts the shift hops of the placed partition by the clock gates of their
# two flops: a hop between two gates' subtrees carries their skew.
set stage $::env(HOPS_STAGE)
read_db $build_dir/$stage/$design.odb
set block [ord::get_db_block]

proc clock_gate {inst} {
  set term [$inst findITerm CLK]
  while {1} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set term [$cell findITerm A]
    if {$term eq "NULL"} {
      error "scan hops: clock of [$inst getName] comes from [$cell getName], neither a gate nor a buffer"
    }
  }
}

# the flop that drives a scan input, through buffers
proc scan_source {term} {
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {[$cell findITerm CLK] ne "NULL"} {
      return $cell
    }
    set term [$cell findITerm A]
    if {$term eq "NULL"} {
      return NULL
    }
  }
}

set counts [dict create same 0 other 0 port 0]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  set source [scan_source $si]
  if {$source eq "NULL"} {
    dict incr counts port
  } elseif {[clock_gate $source] eq [clock_gate $inst]} {
    dict incr counts same
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts same] + [dict get $counts other] + [dict get $counts port]}]
if {$total == 0} {
  error "scan hops: no scan flops in $build_dir/$stage"
}
set line "scan hops, $design $stage ($build_dir): $total flops; from a flop of the same clock gate\
[dict get $counts same], of another gate [dict get $counts other], from a port or tie [dict get $counts port]"
puts $line
set report [open $build_dir/$stage/scan_hops.txt w]
puts $report $line
close $report
