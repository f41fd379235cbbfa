source flow/common/platform.tcl
set_thread_count 4
set build $::env(TOP_BUILD)
set mode $::env(SIGNOFF_MODE)
set reports $build/flat_timing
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

proc worst_slack_of {delay corner args} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner {*}$args] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return "none"
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

# for each placement: register paths that end in the copy, register paths
# that cross its pins in either direction, and every path across its pins
# with the port paths, whose budgets count from a reference that the flat
# view moves onto a partition flop
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
set lines {}
foreach bank $banks {
  set name [get_full_name $bank]
  set inside [lsearch -all -inline -glob [lmap pin $capture {get_full_name $pin}] $name/*]
  set boundary [get_pins -of_objects $bank -filter "direction != inout"]
  set figures {}
  foreach {delay corner} {max ss min ss min ff} {
    lappend figures [worst_slack_of $delay $corner -from $launch -to [get_pins $inside]]
  }
  foreach {delay corner} {max ss min ss min ff} {
    lappend figures [worst_slack_of $delay $corner -from $launch -through $boundary -to $capture]
  }
  foreach {delay corner} {max ss min ss min ff} {
    lappend figures [worst_slack_of $delay $corner -through $boundary]
  }
  lappend lines [format "%s %s: ending inside setup ss %s ps, hold ss %s ps, hold ff %s ps; across its pins setup ss %s ps, hold ss %s ps, hold ff %s ps; with port paths setup ss %s ps, hold ss %s ps, hold ff %s ps" \
    $mode $name {*}$figures]
}

set file [open $reports/${mode}_placements.txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
