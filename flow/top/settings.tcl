set design tce_top
set build $::env(TOP_BUILD)
set_thread_count 4

# kit
source flow/common/platform.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4* DFFL* DHL* DLL* SDFL* ICG*}

# partition views
set bank_master tce_bank
set bank_lef $::env(BANK_LEF)
set bank_libs [dict create SS $::env(BANK_LIB_SS) FF $::env(BANK_LIB_FF) TT $::env(BANK_LIB_TT)]

# floorplan
set north_band 12.0
set south_band 10.0
set middle_channel 6.0
set spine_width 24.0
set bank_halo 1.0
set bank_strap_layer M5
set tap_distance 25
set bank_places {
  u_bank0 north west R0
  u_bank1 north east MY
  u_bank2 south west R0
  u_bank3 south east MY
}

# pins
set pin_layer M5
set pin_length 0.300
set pin_step 3
set pin_group_gap 1.0

# power grid
set rail_width 0.018
set spine_strap_width 0.120
set spine_strap_pitch 2.7
set spine_strap_offset 0.300
set spine_cross_width 0.288
set spine_cross_pitch 5.4
set spine_cross_offset 0.513
set tap_strap_width 0.544
set mesh_width 1.600
set mesh_pitch 10.8
set mesh_spacing 3.8
set tap_cut_pitch 0.078
set mesh_cut_pitch 0.114
set bump_pitch 40.0
set bump_size 16.0
set supply_volts 0.7

# placement
set place_density 0.40
set setup_margin 10
set scan_flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_enable_port scan_en
set scan_strip 5.4
set sync_first_stage *first_stage*

# clock tree
set trunk_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 25
set clock_wire_layer M5
set hold_margin 20

# drop estimate, each partition at this power
set bank_power 0.040
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# A speed grade's settings file changes some of the above, each with its
# reason (FLOW_GRADE names it, as in flow/top/settings_1ghz.tcl).
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source flow/top/settings_$::env(FLOW_GRADE).tcl
}

proc read_top_libraries {corners} {
  global bank_libs
  read_libraries $corners
  foreach corner $corners {
    if {[llength $corners] == 1} {
      read_liberty [dict get $bank_libs $corner]
    } else {
      read_liberty -corner [string tolower $corner] [dict get $bank_libs $corner]
    }
  }
}

proc read_stage {stage corners} {
  global build design
  read_top_libraries $corners
  read_db $build/$stage/$design.odb
  set ::clock_tree_built [expr {$stage in {cts route finish}}]
  read_sdc $::env(TOP_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
}

proc write_stage {stage} {
  global build design
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
}
