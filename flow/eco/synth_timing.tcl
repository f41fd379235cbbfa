# Timing of the patched top's synthesis netlist in the layout's timing
# engine, before any layout: slow corner, ideal clocks, no wire parasitics,
# the partitions' slow timing views, so that the partitions' hold outputs
# arrive as late as the partitions drive them. Every setup path must keep
# ECO_SYNTH_MARGIN ps, those from the partitions' hold pins among them.
source flow/top/settings.tcl

set netlist $::env(ECO_SYNTH_NETLIST)
set margin $::env(ECO_SYNTH_MARGIN)
set out_dir $::env(ECO_SYNTH_TIMING_DIR)
file mkdir $out_dir

read_top_libraries SS
read_verilog $netlist
link_design $design
set ::clock_tree_built 0
read_sdc $::env(TOP_SDC)

set report $out_dir/paths.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1 > $report
set lines {}
set worst [sta::worst_slack -max]
lappend lines [format "worst setup slack %.1f ps" $worst]
set hold_worst {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set pin [get_pins $bank/hold]
  if {[llength $pin] != 1} {
    puts "synthesis timing: $bank/hold not found"
    exit 1
  }
  set path [find_timing_paths -through $pin -path_delay max]
  if {[llength $path] != 1} {
    puts "synthesis timing: no setup path through $bank/hold"
    exit 1
  }
  set slack [get_property $path slack]
  lappend hold_worst $slack
  lappend lines [format "through %s/hold %.1f ps, to %s" $bank $slack \
    [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -through $pin -fields {fanout} -digits 1 >> $report
}
set out [open $out_dir/summary.txt w]
foreach line $lines {
  puts $out $line
  puts "synthesis timing: $line"
}
close $out

if {$worst < $margin} {
  puts [format "synthesis timing: worst setup slack %.1f ps, below the margin of %s ps" $worst $margin]
  exit 1
}
puts "synthesis timing: every setup path keeps $margin ps"
