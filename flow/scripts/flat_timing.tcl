source flow/common/platform.tcl
set_thread_count 4
set build $::env(TOP_BUILD)
set mode $::env(SIGNOFF_MODE)
set reports $build/flat_timing
if {[info exists ::env(FLAT_TIMING_DIR)]} {
  set reports $::env(FLAT_TIMING_DIR)
}
file mkdir $reports

# both levels' netlists, linked flat below the top
read_libraries {SS FF}
read_verilog $::env(BANK_NETLIST)
read_verilog $build/finish/tce_top.v
link_design tce_top

# each partition copy takes the partition's own parasitics
set banks [get_cells -filter "ref_name == tce_bank" *]
foreach corner {ss ff} {
  read_spef -corner $corner $build/finish/tce_top.spef
  foreach bank $banks {
    read_spef -corner $corner -path [get_full_name $bank] $::env(BANK_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# setup at the slow corner, hold at both
report_checks -path_delay max -corner ss -group_path_count 20 -digits 1 \
  -format full_clock_expanded > $reports/${mode}_ss_setup.txt
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 \
    -format full_clock_expanded > $reports/${mode}_${corner}_hold.txt
}
report_clock_skew -corner ss > $reports/${mode}_skew.txt

# paths across the partition boundary
set boundary [get_pins -of_objects $banks -filter "direction != inout"]
report_checks -path_delay max -corner ss -through $boundary -group_path_count 10 -digits 1 \
  -format full_clock_expanded > $reports/${mode}_ss_boundary_setup.txt
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -through $boundary -group_path_count 10 -digits 1 \
    -format full_clock_expanded > $reports/${mode}_${corner}_boundary_hold.txt
}

set setup [worst_slack -max -corner ss]
set hold_ss [worst_slack -min -corner ss]
set hold_ff [worst_slack -min -corner ff]
set across {}
foreach {delay corner} {max ss min ss min ff} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -through $boundary] {
    get_property $path slack
  }]
  lappend across [tcl::mathfunc::min {*}$slacks]
}
# register to register, where the flat view adds what no level sees alone
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
set internal {}
foreach {delay corner} {max ss min ss min ff} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -from $launch -to $capture] {
    get_property $path slack
  }]
  lappend internal [tcl::mathfunc::min {*}$slacks]
}

# Port delays count from the mean clock arrival at the port registers. In the
# flat view that reference falls on a partition flop, so port paths are
# reported here but judged by the top's own sign-off run.
set summary [format "%s: registers setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps; across the partition pins: setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps; with port paths: setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps, setup tns %.1f ps" \
  $mode {*}$internal {*}$across $setup $hold_ss $hold_ff [total_negative_slack -max -corner ss]]
puts $summary
set file [open $reports/${mode}_summary.txt w]
puts $file $summary
close $file

foreach slack [concat $internal $across] {
  if {$slack < 0} {
    error "flat timing fails in $mode mode: $summary"
  }
}
