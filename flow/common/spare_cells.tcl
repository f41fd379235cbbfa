# Spare cells for later metal-only changes, placed after global placement in
# clusters on a grid over the standard-cell area. Each cluster holds the mix
# in spare_mix and one tie cell. Every spare input is tied low, so a fix only
# has to free the inputs it uses. Spare flops take the tie on their clock
# pins too, which keeps them out of the tree, and the chains were stitched
# before they exist. dont_touch keeps repair from sizing, buffering or
# removing them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_um {value} {
  return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

# keep-out boxes round macros and partitions, and those of the settings
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {[spare_um [$box xMin]] - $spare_macro_clearance}] \
    [expr {[spare_um [$box yMin]] - $spare_macro_clearance}] \
    [expr {[spare_um [$box xMax]] + $spare_macro_clearance}] \
    [expr {[spare_um [$box yMax]] + $spare_macro_clearance}]]
}
if {[info exists spare_keepouts]} {
  lappend keepouts {*}$spare_keepouts
}

proc spare_blocked {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# standard-cell area round a point, as a share of the window
set placed_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend placed_cells [list [spare_um $x] [spare_um $y] \
    [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]]
}

proc spare_cell_share {x y half} {
  set area 0.0
  foreach cell $::placed_cells {
    lassign $cell cell_x cell_y cell_area
    if {abs($cell_x - $x) <= $half && abs($cell_y - $y) <= $half} {
      set area [expr {$area + $cell_area}]
    }
  }
  return [expr {$area / (4.0 * $half * $half)}]
}

# cluster centres: an even grid over each region, at the pitch or closer
set centres {}
foreach region $spare_regions {
  lassign $region x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $spare_pitch)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $spare_pitch)))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $step_x}]
      set y [expr {$y0 + ($row + 0.5) * $step_y}]
      if {[spare_blocked $x $y]} {
        continue
      }
      if {[spare_cell_share $x $y [expr {$spare_pitch / 2.0}]] < $spare_min_cell_share} {
        continue
      }
      lappend centres [list $x $y]
    }
  }
}

# each cluster's cells in a short row pair round its centre, legalized later
set tie_master [$db findMaster $spare_tie_cell]
set cluster 0
set spare_count 0
foreach centre $centres {
  lassign $centre x y
  set prefix [format "%s%02d" $spare_prefix $cluster]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tie setPlacementStatus PLACED
  set offset 0
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set kind [string tolower [lindex [split $master_name _] 0]]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      set column [expr {$offset % 8}]
      set level [expr {$offset / 8}]
      set cell_x [expr {$x + ($column - 4) * 0.432}]
      set cell_y [expr {$y + ($level - 1) * 0.27}]
      $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr offset
      incr spare_count
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr cluster
}
puts "spare cells: $spare_count cells in $cluster clusters, pitch $spare_pitch um"
