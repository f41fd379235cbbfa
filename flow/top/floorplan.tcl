source flow/top/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bank_lef
read_top_libraries SS
read_verilog $::env(TOP_NETLIST)
link_design $design
read_sdc $::env(TOP_SDC)

proc snap {value grid {rounding round}} {
  return [expr {[tcl::mathfunc::$rounding [expr {$value / $grid - 1e-6}]] * $grid}]
}

proc common_multiple {first second} {
  set a [ord::microns_to_dbu $first]
  set b [ord::microns_to_dbu $second]
  set divisor $a
  set rest $b
  while {$rest} {
    lassign [list $rest [expr {$divisor % $rest}]] divisor rest
  }
  return [ord::dbu_to_microns [expr {$a / $divisor * $b}]]
}

# grids from the kit and the partition
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
foreach library [$db getLibs] {
  if {[set row_site [$library findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set row_height [ord::dbu_to_microns [$row_site getHeight]]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set bank_pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    break
  }
}

# Partition origins step by the common pitch of the sites and the first
# vertical layer across, and of the rows and the pin layer up, so that each
# copy, mirrored or not, keeps its rows, tracks and pins on the top's.
set strap_layer [$tech findLayer $bank_strap_layer]
set origin_step_x [common_multiple $site_width [ord::dbu_to_microns [$strap_layer getPitch]]]
set origin_step_y [common_multiple $row_height [ord::dbu_to_microns [$bank_pin_layer getPitch]]]

# die from the partitions, the spine column and the bands
set spine_width [snap $spine_width $origin_step_x]
set die_width [expr {2 * $bank_width + $spine_width}]
set south_y [snap $south_band $origin_step_y]
set north_y [snap [expr {$south_y + $bank_height + $middle_channel}] $origin_step_y]
set die_height [snap [expr {$north_y + $bank_height + $north_band}] $row_height ceil]
set spine_left $bank_width
set spine_right [expr {$bank_width + $spine_width}]
set axis_x [expr {$die_width / 2}]
puts [format "die %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $die_width $die_height $spine_width [expr {$north_y - $south_y - $bank_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# partitions
foreach {instance row side orientation} $bank_places {
  set x [expr {$side eq "west" ? 0 : $die_width - $bank_width}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  place_macro -macro_name $instance -location [list $x $y] -orientation $orientation
}

# The channel between the north and south partitions keeps its rows only
# in the spine column, so that it stays free for wires and the supply.
set block [ord::get_db_block]
set channel_bottom [ord::microns_to_dbu [expr {$south_y + $bank_height}]]
set channel_top [ord::microns_to_dbu $north_y]
set column_left [ord::microns_to_dbu $spine_left]
set column_sites [expr {int(round($spine_width / $site_width))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top} {
    continue
  }
  set name [$row getName]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $column_left $y $orient HORIZONTAL \
    $column_sites [$row_site getWidth]
}

# taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

source flow/top/pins.tcl

source flow/common/scan_swap.tcl

write_stage floorplan
