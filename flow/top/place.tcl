source flow/top/settings.tcl
read_stage pdn SS
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, then scan chains by location
global_placement -density $place_density
source flow/top/scan.tcl

# port buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density
if {[info exists spare_mix]} {
  source flow/common/spare_cells.tcl
}
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
source flow/common/check_stage.tcl

# reports
estimate_parasitics -placement
set reports $build/place
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
check_setup -verbose -unconstrained_endpoints > $reports/constrained.txt
report_design_area
report_worst_slack -max
report_tns

write_stage place
write_verilog -remove_cells [list $tap_master] $build/place/$design.v

# The layout constraints leave scan_en free, so that repair sees the shift
# paths too. Mission mode holds it low, and its slack is reported apart.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/func_setup.txt
report_worst_slack -max
report_tns
