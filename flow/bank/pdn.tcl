source flow/bank/settings.tcl
set_thread_count $thread_count

read_db $build_dir/floorplan/$design.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps; the M6 straps are the partition's supply pins, which the
# top reaches by via stacks from its own M7 straps
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories join the M5 straps through their M4 supply bars
define_pdn_grid -name memories -macro -cells $macro_masters -halo $macro_grid_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

file mkdir $build_dir/pdn
write_db $build_dir/pdn/$design.odb
write_def $build_dir/pdn/$design.def
