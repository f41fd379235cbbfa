source flow/top/settings.tcl
set reports $build/growth
file mkdir $reports
set stages {floorplan place cts route finish}
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP}
set lines {}

proc region {x y} {
  global north_edge south_edge channel_bottom channel_top column_left column_right
  if {$y >= $north_edge} {
    return "north band"
  }
  if {$y <= $south_edge} {
    return "south band"
  }
  if {$x < $column_left || $x > $column_right} {
    return "beside the partitions"
  }
  if {$y > $channel_bottom && $y < $channel_top} {
    return channel
  }
  return "spine column"
}

# standard cells of each stage, tap and fill cells aside
foreach stage $stages {
  read_db $build/$stage/$design.odb
  set cells($stage) {}
  set partition_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    if {[$master isBlock]} {
      lappend partition_boxes $edges
      continue
    }
    if {[$master getType] in $physical_types || [string match DECAP* [$master getName]]} {
      continue
    }
    dict set cells($stage) [$inst getName] [list [$master getName] [$master getType] \
      [expr {([lindex $edges 0] + [lindex $edges 2]) / 2}] [expr {([lindex $edges 1] + [lindex $edges 3]) / 2}] \
      [$inst isPlaced]]
  }
  ord::clear
}

# bands, channel and column from the partitions' outlines
set tops [lsort -real [lmap box $partition_boxes {lindex $box 3}]]
set bottoms [lsort -real [lmap box $partition_boxes {lindex $box 1}]]
set north_edge [lindex $tops end]
set south_edge [lindex $bottoms 0]
set channel_bottom [lindex $tops 0]
set channel_top [lindex $bottoms end]
set column_left [lindex [lsort -real [lmap box $partition_boxes {lindex $box 2}]] 0]
set column_right [lindex [lsort -real [lmap box $partition_boxes {lindex $box 0}]] end]

# stage that made each cell, and the stage where a removed one was last placed
set synthesis [dict keys $cells(floorplan)]
foreach stage $stages {
  dict for {name data} $cells($stage) {
    if {![info exists made($name)]} {
      set made($name) $stage
    }
    if {[lindex $data 4]} {
      set last_place($name) [lrange $data 2 3]
    }
  }
}

set partition_names [lmap {name row side orientation} $bank_places {set name}]
proc owner {name} {
  if {[lindex [split $name /] 0] in $::partition_names} {
    return partition
  }
  if {[string first / $name] < 0} {
    return port
  }
  return spine
}

proc path_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set ends [list [owner $start] [owner $end]]
  if {"port" in $ends} {
    return "port paths"
  }
  if {"partition" in $ends} {
    return "partition-pin paths"
  }
  if {[lindex [split $end /] end] eq "SI"} {
    return "scan shift paths"
  }
  return "spine register paths"
}

# Hold before repair: the clock tree stage's database with its hold buffers
# taken out, timed on placement estimates as that stage repaired it.
read_stage cts {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
# remove_buffers with no names would take out every buffer, the tree's too
set hold_buffers [lmap cell [get_cells -quiet hold*] {get_full_name $cell}]
if {[llength $hold_buffers] > 0} {
  remove_buffers {*}$hold_buffers
}
estimate_parasitics -placement
lappend lines "hold before repair, cts stage without its hold buffers: endpoints under the margin of $hold_margin ps"
foreach corner {ss ff} {
  set found {}
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
      -group_path_count 1000000 -endpoint_path_count 1] {
    dict lappend found [path_class $path] [get_property $path slack]
  }
  dict for {class slacks} $found {
    set missing [llength [lmap slack $slacks {if {$slack >= 0} continue; set slack}]]
    lappend lines [format "  %s %-22s %5d under the margin, %5d under 0, worst %+.1f ps" \
      [string toupper $corner] $class [llength $slacks] $missing [tcl::mathfunc::min {*}$slacks]]
  }
}
ord::clear

# the final layout, timed as the flow times it
read_stage finish {SS FF}
foreach corner {ss ff} {
  read_spef -corner $corner $build/finish/$design.spef
}
set block [ord::get_db_block]

proc is_added_buffer {inst} {
  expr {[$inst getSourceType] eq "TIMING" && [string match BUF* [[$inst getMaster] getName]]}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# buffers below the scan enable port
set scan_tree {}
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_added_buffer $inst]} {
      dict set scan_tree [$inst getName] 1
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

# Repair buffers are sorted by the net they serve, counted from the cell
# that drives it through any added buffers: long nets reach 50 um or more
# with 16 sinks or fewer, fan-out trees have more sinks.
proc tree_root {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set source [driver $net]
    if {$source eq "" || ![is_added_buffer $source]} {
      return $net
    }
    set inst $source
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_kind {net} {
  global net_kinds
  if {[info exists net_kinds($net)]} {
    return $net_kinds($net)
  }
  foreach bterm [$net getBTerms] {
    set origin [lrange [$bterm getFirstPinLocation] 1 2]
  }
  set source [driver $net]
  if {$source ne ""} {
    set origin [centre $source]
  }
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_added_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend sinks [centre [$iterm getInst]]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [lrange [$bterm getFirstPinLocation] 1 2]
      }
    }
  }
  set reach 0
  foreach sink $sinks {
    set reach [expr {max($reach, abs([lindex $sink 0] - [lindex $origin 0]) + abs([lindex $sink 1] - [lindex $origin 1]))}]
  }
  if {[llength $sinks] > 16} {
    set kind "fan-out trees"
  } elseif {[ord::dbu_to_microns $reach] >= 50} {
    set kind "long nets"
  } else {
    set kind "short nets"
  }
  set net_kinds($net) $kind
  return $kind
}

proc kind {name data} {
  global made scan_tree block
  lassign $data master type
  if {[string match CORE_TIE* $type]} {
    return "tie cells"
  }
  if {[regexp {^(clk_(entry|root|north|south|spine)|clkbuf_)} $name]} {
    return "clock tree"
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    set paths [find_timing_paths -path_delay min -through [get_pins $name/A]]
    if {[llength $paths] == 0} {
      return "hold buffers, no timed path"
    }
    return "hold buffers, [path_class [lindex $paths 0]]"
  }
  if {[dict exists $scan_tree $name]} {
    return "scan enable tree"
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return "port buffers"
  }
  if {[regexp {^(rebuffer|load_slew|max_length|split|wire)[0-9]+$} $name]} {
    return "setup and slew repair, $made($name), [net_kind [tree_root [$block findInst $name]]]"
  }
  if {[regexp {^remap[0-9]+$} $name]} {
    return "logic rebuilt by repair"
  }
  return "other ($master)"
}

# added and removed cells by kind and place
set final $cells(finish)
set table {}
dict for {name data} $final {
  if {$made($name) ne "floorplan"} {
    dict incr table [list [kind $name $data] [region {*}[lrange $data 2 3]]]
  }
}
foreach name $synthesis {
  if {[dict exists $final $name]} {
    continue
  }
  set data [dict get $cells(floorplan) $name]
  set removed_kind [expr {[string match CORE_TIE* [lindex $data 1]] ? "tie cells" : "synthesis cells removed"}]
  set place unplaced
  if {[info exists last_place($name)]} {
    set place [region {*}$last_place($name)]
  }
  dict incr table [list $removed_kind $place] -1
}

# Chain neighbours are compared by the clock gate above their clock pins,
# through the tree's buffers, so that a shift path between two gated trees
# shows apart from one under a single gate. Ungated flops count as one gate.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[set source [driver $net]] ne ""} {
    if {[string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return ungated
}
set hops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set net [$scan_in getNet]
  set buffers 0
  while {[set source [driver $net]] ne "" && [is_added_buffer $source]} {
    incr buffers [regexp {^hold[0-9]+$} [$source getName]]
    set net [[$source findITerm A] getNet]
  }
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    continue
  }
  set hop [expr {[clock_gate $source] eq [clock_gate $inst] ? "same clock gate" : "different clock gates"}]
  dict incr hops "$hop shift paths"
  dict incr hops "$hop hold buffers" $buffers
}

lappend lines "" "cells of the top without partitions, tap, fill and decap cells"
foreach stage $stages {
  set added 0
  dict for {name data} $cells($stage) {
    incr added [expr {$stage ne "floorplan" && $made($name) eq $stage}]
  }
  lappend lines [format "  %-10s %6d cells, %5d made here" $stage [dict size $cells($stage)] $added]
}

set columns {}
foreach column {{north band} {spine column} channel {south band} {beside the partitions} unplaced} {
  if {[llength [dict filter $table key [list * $column]]] > 0} {
    lappend columns $column
  }
}
set row_format "%-52s[string repeat { %13s} [expr {[llength $columns] + 1}]]"
lappend lines "" [format $row_format kind {*}$columns total]
set sums [lrepeat [expr {[llength $columns] + 1}] 0]
foreach kind [lsort -unique [lmap key [dict keys $table] {lindex $key 0}]] {
  set row {}
  foreach column $columns {
    lappend row [expr {[dict exists $table [list $kind $column]] ? [dict get $table [list $kind $column]] : 0}]
  }
  lappend row [tcl::mathop::+ {*}$row]
  set sums [lmap sum $sums count $row {expr {$sum + $count}}]
  lappend lines [format $row_format $kind {*}$row]
}
lappend lines [format $row_format growth {*}$sums]
set ties [llength [lsearch -all -regexp [lmap name $synthesis {lindex [dict get $cells(floorplan) $name] 1}] {^CORE_TIE}]]
lappend lines "" [format "synthesis %d cells (%d without tie cells), final %d" [llength $synthesis] \
  [expr {[llength $synthesis] - $ties}] [dict size $final]]
if {[lindex $sums end] != [dict size $final] - [llength $synthesis]} {
  error "the table does not add up to the growth from synthesis"
}

lappend lines "" "scan shift paths of the top by the clock gates of their two flops, final layout"
dict for {key count} $hops {
  lappend lines [format "  %-45s %5d" $key $count]
}

set file [open $reports/spine_growth.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
