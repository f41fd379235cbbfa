proc bus_bits {name} {
  set bits {}
  foreach port [get_ports -quiet $name\[*\]] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

# north edge, ports 0 to 3 from west to east, clock and reset on the axis
set north_order {}
foreach port {0 1 2 3} {
  if {$port == 2} {
    lappend north_order gap clk rst_n gap
  }
  lappend north_order req${port}_valid req${port}_ready {*}[bus_bits req${port}_data]
  lappend north_order rsp${port}_valid {*}[bus_bits rsp${port}_data]
  lappend north_order gap
}
set north_order [lrange $north_order 0 end-1]

# south edge, fire0 west for banks 0 and 2, fire1 east for banks 1 and 3
set south_order [list fire0_valid fire0_link_up fire0_credit {*}[bus_bits fire0_data] gap]
lappend south_order scan_en test_mode {*}[bus_bits scan_in] gap
lappend south_order ring_in_valid {*}[bus_bits ring_in_data] gap
lappend south_order ring_clk ring_rst_n gap
lappend south_order ring_out_valid {*}[bus_bits ring_out_data] gap
lappend south_order {*}[bus_bits scan_out] gap
lappend south_order fire1_valid fire1_link_up fire1_credit {*}[bus_bits fire1_data]

# Each edge is laid out in tracks of the pin layer and shifted so that its
# axis pin (clk in the north, ring_clk in the south) sits on the track
# nearest the spine axis.
set pin_tech_layer [[[ord::get_db] getTech] findLayer $pin_layer]
set pin_tracks [[[ord::get_db_block] findTrackGrid $pin_tech_layer] getGridX]
set track_pitch [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]
set axis_track [expr {int(round(([ord::microns_to_dbu $axis_x] - [lindex $pin_tracks 0]) / double($track_pitch)))}]
set gap_tracks [expr {int(round([ord::microns_to_dbu $pin_group_gap] / double($track_pitch)))}]
set pin_width [ord::dbu_to_microns [$pin_tech_layer getWidth]]

foreach {edge order axis_pin y} [list \
    north $north_order clk [expr {$die_height - $pin_length / 2}] \
    south $south_order ring_clk [expr {$pin_length / 2}]] {
  set track 0
  set slots {}
  foreach name $order {
    if {$name eq "gap"} {
      incr track $gap_tracks
      continue
    }
    lappend slots $name $track
    if {$name eq $axis_pin} {
      set shift [expr {$axis_track - $track}]
    }
    incr track $pin_step
  }
  foreach {name track} $slots {
    set x [ord::dbu_to_microns [lindex $pin_tracks [expr {$track + $shift}]]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_width $pin_length]
  }
  puts "$edge edge: [expr {[llength $slots] / 2}] pins over [format %.1f [ord::dbu_to_microns [expr {$track * $track_pitch}]]] um"
}
