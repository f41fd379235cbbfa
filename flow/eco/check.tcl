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

# clock arrival of the new registers against the arbiter's released ones
set block [ord::get_db_block]
set new_pins {}
foreach net [$block getNets] {
  if {[string match eco_clock_leaf_net_* [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend new_pins "[[$iterm getInst] getName]/CLK"
      }
    }
  }
}
set released_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_spine.u_arbiter.*} $name] && [is_register $inst] && [$inst findITerm CLK] ne "NULL"
      && [[[$inst findITerm CLK] getNet] getName] ni {NULL}
      && ![string match eco_clock_leaf_net_* [[[$inst findITerm CLK] getNet] getName]]} {
    lappend released_pins "$name/CLK"
  }
}
if {[llength $new_pins] == 0 || [llength $released_pins] == 0} {
  error "no new or no released arbiter registers found for the skew figure"
}
set skew_report [open $checks/new_register_skew.txt w]
foreach {label property} {SS arrival_max_rise FF arrival_min_rise} {
  foreach group {new released} {
    set values {}
    foreach pin [set ${group}_pins] {
      lappend values [get_property [get_pins $pin] $property]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set figures($label,$group) [list [lindex $values 0] $mean [lindex $values end]]
    puts $skew_report [format "%s %-8s %3d registers, clock arrival %.1f to %.1f ps, mean %.1f ps" \
      $label $group [llength $values] [lindex $values 0] [lindex $values end] $mean]
  }
  puts $skew_report [format "%s new minus released: mean %.1f ps, widest spread %.1f ps" $label \
    [expr {[lindex $figures($label,new) 1] - [lindex $figures($label,released) 1]}] \
    [expr {max([lindex $figures($label,new) 2], [lindex $figures($label,released) 2]) - min([lindex $figures($label,new) 0], [lindex $figures($label,released) 0])}]]
}
close $skew_report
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
