source flow/top/settings.tcl
source flow/eco/procs.tcl
set eco_build $::env(TOP_ECO_BUILD)
set checks $eco_build/check
file mkdir $checks

# the written layout, in a session of its own
set build $eco_build
read_stage finish {SS FF}
read_spef $build/finish/$design.spef

check_placement -verbose -report_file_name $checks/placement.rpt
drt::check_drc -output_file $checks/drc.rpt
set drc_violations [llength [regexp -all -inline -line {^\s*violation type} [read [set channel [open $checks/drc.rpt]]]]]
close $channel
set antenna_violations [check_antennas -report_file $checks/antenna.rpt]
set chain [trace_chain 8]
set sync_end [string match $sync_first_stage [[lindex $chain end] getName]]

report_clock_skew > $checks/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $checks/electrical.txt
set electrical 0
foreach line [split [read [set channel [open $checks/electrical.txt]]] "\n"] {
  if {[string trim $line] ne "" && ![string match {\[*} $line]} {
    incr electrical
  }
}
close $channel
set summary [open $checks/summary.txt w]
puts $summary "rule violations $drc_violations"
puts $summary "antenna violations $antenna_violations"
puts $summary "chain 8 flops [llength $chain], ends on [[lindex $chain end] getName]"
puts $summary [format "setup %.1f ps, tns %.1f ps, hold %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $summary "electrical report lines $electrical"
close $summary
puts [read [set channel [open $checks/summary.txt]]]
close $channel

set late [expr {[worst_slack -max] < 0 || [worst_slack -min] < 0}]
if {$drc_violations > 0 || $antenna_violations > 0 || $sync_end || $electrical > 0 || $late} {
  error "the ECO layout fails its checks, see $checks/summary.txt"
}
