source flow/common/platform.tcl
source flow/bank/pins.tcl

set design tce_bank
set thread_count 4

set build_dir build/tce_bank
if {[info exists ::env(BANK_BUILD)]} {
  set build_dir $::env(BANK_BUILD)
}
set netlist $build_dir/synth/tce_bank.v
set sdc flow/constraints/tce_bank.sdc
if {[info exists ::env(BANK_SDC)]} {
  set sdc $::env(BANK_SDC)
}

# floorplan
set utilization_target 53
set utilization_window {50 65}
set macro_orientation MY
# columns step by 57 x 0.432 um, so that each sits on the site and the M5 track grid,
# and the bottom row of memories sits on a row and an M4 track
set column_pitch 24.624
set column_bottom 17.28
# stacked memories stand apart, so that wires reach the pins next to their abutting edges
set macro_stack_gap 0.48
set macro_halo 1.08
set pin_keepout 2.16
# columns from west to east, memories listed north to south
set macro_columns {
  {counter_sram0 trigger_sram0}
  {counter_sram1 trigger_sram1}
  {trigger_sram3 trigger_sram2}
}
set row_min_width 10.0
set tap_distance 40

# power grid
set rail_pitch 0.54
set rail_width 0.018
# four M5 pairs to a memory column, so that no strap meets a memory edge
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch [expr {$column_pitch / 4}]
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
set macro_grid_halo 1.0

# scan
set scan_flop_pattern {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$}
set scan_enable_port scan_en
set scan_domains {
  clk      {0 1}
  ring_clk {2}
}
set sync_first_stage_pattern {*first_stage$*}
set scan_band_height 4.32
set scan_group_by_clock_gate 0

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place_density 0.55
set max_fanout 24
set port_buffer BUFx2_ASAP7_75t_R
set setup_corner SS
set setup_margin 0.0
set signal_layers M2-M6
set clock_layers M4-M6

# clock tree
set hold_corner FF
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_wire_layer M5
set memory_clock_buffer BUFx8_ASAP7_75t_R
set memory_clock_gate u_root_gate.u_icg
set hold_margin 20

# routing
set top_layer M6
set route_adjustment 0.25

# finish
# fill of every threshold voltage, since each implant needs its own
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}

# A speed grade's settings file changes some of the above, each with its
# reason (FLOW_GRADE names it, as in flow/bank/settings_1ghz.tcl).
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source flow/bank/settings_$::env(FLOW_GRADE).tcl
}
