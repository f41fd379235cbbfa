source flow/bank/settings.tcl
set_thread_count $thread_count

# One corner a session, since with several loaded the arrivals mix corners.
set stage $::env(LATENCY_STAGE)
set corner $::env(LATENCY_CORNER)
read_libraries [list $corner]
read_db $build_dir/$stage/$design.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$stage eq "finish"} {
  read_spef $build_dir/finish/$design.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set root [$block findInst $memory_clock_gate]
if {$root eq "NULL"} {
  error "gate latency: no root gate $memory_clock_gate in $build_dir/$stage"
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    error "gate latency: no arrival at $name"
  }
  return $value
}

# walk the root gate's tree, labelling each sink with the register gate above it
set sinks {}
set gates {}
set pending [list [list [[output_of $root] getNet] ungated]]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net group
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend sinks memories $name/[[$term getMTerm] getName]
    } elseif {[is_gate $inst]} {
      if {[[$term getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend gates $inst
      lappend pending [list [[output_of $inst] getNet] $name]
    } elseif {[$master isSequential]} {
      dict lappend sinks $group $name/[[$term getMTerm] getName]
    } else {
      set output [output_of $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "gate latency: clock cell $name drives nothing"
      }
      lappend pending [list [$output getNet] $group]
    }
  }
}
if {![dict exists $sinks ungated]} {
  error "gate latency: no ungated sinks below $memory_clock_gate"
}

proc statistics {pins} {
  set values [lmap pin $pins {arrival $pin}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

proc centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[[ord::get_db_block] findInst [file dirname $pin]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

file mkdir $build_dir/$stage
set report [open $build_dir/$stage/gate_latency_$corner.txt w]
proc line {text} {
  puts $::report $text
  puts $text
}

line "clock latency at $corner, $stage stage, $design ($build_dir), ps"
line [format "%-10s %6s %8s %8s %8s %8s" group sinks min max mean spread]
set gated_pins {}
foreach gate $gates {
  lappend gated_pins {*}[dict get $sinks [$gate getName]]
}
set groups [list ungated [dict get $sinks ungated]]
if {[llength $gated_pins] > 0} {
  lappend groups gated $gated_pins
}
if {[dict exists $sinks memories]} {
  lappend groups memories [dict get $sinks memories]
}
foreach {group pins} $groups {
  line [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $group {*}[statistics $pins]]
}
set root_in [arrival $memory_clock_gate/CLK]
set root_out [arrival $memory_clock_gate/GCLK]
line [format "root gate: clock in %.1f, out %.1f, delay %.1f" $root_in $root_out [expr {$root_out - $root_in}]]
line "register gates: [llength $gates]"

if {[llength $gates] > 0} {
  set ungated_mean [lindex [statistics [dict get $sinks ungated]] 3]
  line ""
  line "gate against the ungated mean; distance from the gate to the centre of its sinks, um"
  line [format "%-44s %5s %7s %7s %6s %8s %8s %8s %7s %8s" gate sinks in out delay min max mean offset distance]
  set delays {}
  set distances {}
  foreach gate $gates {
    set name [$gate getName]
    set pins [dict get $sinks $name]
    set in [arrival $name/CLK]
    set out [arrival $name/GCLK]
    lassign [statistics $pins] count low high mean
    lassign [centre $pins] centre_x centre_y
    lassign [$gate getLocation] x y
    set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double([$block getDbUnitsPerMicron])}]
    lappend delays [expr {$out - $in}]
    lappend distances $distance
    line [format "%-44s %5d %7.1f %7.1f %6.1f %8.1f %8.1f %8.1f %+7.1f %8.1f" $name $count $in $out \
      [expr {$out - $in}] $low $high $mean [expr {$mean - $ungated_mean}] $distance]
  }
  line [format "gate delay: min %.1f, max %.1f, mean %.1f" [tcl::mathfunc::min {*}$delays] \
    [tcl::mathfunc::max {*}$delays] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]]
  line [format "gate distance from its sinks: max %.1f um, mean %.1f um" [tcl::mathfunc::max {*}$distances] \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
}
close $report
