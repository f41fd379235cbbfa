# Metal-only change, last step: the spliced layout checked, extracted, timed
# and written with its views.
set level $::env(METAL_ECO_LEVEL)
if {$level eq "bank"} {
  source flow/bank/settings.tcl
  set_thread_count $thread_count
  read_libraries [list $setup_corner $hold_corner]
  set sdc_file $sdc
} else {
  source flow/top/settings.tcl
  read_top_libraries {SS FF}
  set sdc_file $::env(TOP_SDC)
}
set out $::env(METAL_ECO_BUILD)/finish

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level ne "bank"} {
  read_lef $bank_lef
}
read_def $out/spliced.def
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the router's own check of the whole layout, and antennas
detailed_route -check_only -output_drc $out/drc.rpt -verbose 1
set antenna_violations [check_antennas -report_file $out/antenna.rpt]

write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out/$design.v
extract_parasitics -ext_model_file $rc_rules
write_spef $out/$design.spef
read_spef $out/$design.spef
if {$level eq "bank"} {
  file mkdir $::env(METAL_ECO_BUILD)/abstract
  write_abstract_lef -bloat_occupied_layers $::env(METAL_ECO_BUILD)/abstract/$design.lef
}

set drc_violations [llength [regexp -all -inline -line {^\s*violation type} [read [set channel [open $out/drc.rpt]]]]]
close $channel
set report [open $out/timing.txt w]
puts $report [format "router violations %d" $drc_violations]
puts $report [format "antenna violations %d" $antenna_violations]
puts $report [format "setup wns %.1f ps" [worst_slack -max]]
puts $report [format "hold wns %.1f ps" [worst_slack -min]]
foreach corner {ss ff} {
  puts $report [format "corner %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
file delete $out/eco_paths.txt
foreach net [[ord::get_db_block] getNets] {
  if {[string match eco_* [$net getName]]} {
    report_checks -through [get_nets [$net getName]] -path_delay max -digits 1 >> $out/eco_paths.txt
  }
}

if {$drc_violations > 0} {
  error "metal eco: $drc_violations router violations, see $out/drc.rpt"
}
if {$antenna_violations > 0} {
  error "metal eco: $antenna_violations antenna violations, see $out/antenna.rpt"
}
