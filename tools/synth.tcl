lassign $argv level out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set_thread_count 4

# slow corner, memories last because the first library sets the units
foreach liberty_file $::env(LIBERTY_FILES) {
  read_liberty $liberty_file
}

# wires
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl
# Port budgets count from the mean clock arrival at the registers, so the
# depth of the tree must not be charged to the port paths.
# An ECO aims below the period, so that the margin survives the patch and
# the incremental layout (SYNTH_AIM, a share of the period).
set aim [expr {[info exists ::env(SYNTH_AIM)] ? $::env(SYNTH_AIM) : 1}]
set_layout_estimate -figures [list latency 0 latency_growth 0 aim $aim]

# cells
# Flip-flops stay in the DFFHQN family, whose SDFH twins are swapped in after
# the floorplan. DFFASRHQNx1 stays free because the reset synchronizers need
# an asynchronous clear. The only clock gates are those that the RTL places,
# and latches are barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_*
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# registers
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

# design
# the top keeps the partition as a black box, since it is hardened on its own
if {$level eq "tce_top"} {
  read_rtl -top $level -blackbox tce_bank $rtl_files
} else {
  read_rtl -top $level $rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file
# a clock gate of the wrapper whose enable is constant would otherwise be removed
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
# the reset synchronizers' test select stays the plain two-way cell
set test_selects [get_cells -quiet -hierarchical *u_test_select]
if {[llength $test_selects]} {
  set_dont_touch $test_selects
}

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$level.v

# threshold voltage share
set flavours {SL 0 L 0 R 0}
set cell_count 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
    dict incr flavours $flavour
    incr cell_count
  }
}
set vt_report [open $out_dir/vt_share.txt w]
puts $vt_report "standard cells $cell_count"
foreach {flavour name} {R RVT L LVT SL SLVT} {
  set count [dict get $flavours $flavour]
  puts $vt_report [format "%-4s %6d %5.1f%%" $name $count [expr {100.0 * $count / max($cell_count, 1)}]]
}
close $vt_report
