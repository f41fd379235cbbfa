source flow/top/settings.tcl
read_db $build/floorplan/$design.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rows and bands
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $spine_strap_width -pitch $spine_strap_pitch -offset $spine_strap_offset
add_pdn_stripe -grid top -layer M6 -width $spine_cross_width -pitch $spine_cross_pitch -offset $spine_cross_offset

# M7 taps the M6 straps of the spine and the partitions' M6 pins alike,
# and M8 and M9 form the mesh over the whole die
add_pdn_stripe -grid top -layer M7 -width $tap_strap_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $tap_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# partitions
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $bank_master -halo $bank_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $tap_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn

# Bumps stand on a square array over the die, VDD and VSS alternating like
# a checkerboard. Each bump feeds the M9 straps of its net that pass under
# its pad, at three points along each strap, so that sign-off sees the drop
# from real feed points and not from every strap end.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(round($die_width / $bump_pitch))}]
set rows [expr {int(round($die_height / $bump_pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set sources {VDD {} VSS {}}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  dict set strap_x $net [lsort -real -unique $straps]
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    foreach strap [dict get $strap_x $net] {
      if {abs($strap - $x) > $bump_size / 2} {
        continue
      }
      foreach offset [list [expr {-$bump_size / 3}] 0 [expr {$bump_size / 3}]] {
        dict lappend sources $net [list $strap [expr {$y + $offset}]]
      }
    }
  }
}
set file [open $build/pdn/power_sources.toml w]
puts $file {[power]}
foreach net {VDD VSS} {
  set points [lmap point [dict get $sources $net] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file

# the same points as voltage sources for the drop estimate of the finish stage
foreach net {VDD VSS} volts [list $supply_volts 0] {
  set file [open $build/pdn/$net.sources w]
  foreach point [dict get $sources $net] {
    puts $file [format "%.3f, %.3f, %.3f, %.2f" {*}$point $mesh_width $volts]
  }
  close $file
}
puts "bumps: $columns x $rows at $bump_pitch um, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
