set limit_percent $::env(POWER_LIMIT_PERCENT)
set scope $::env(POWER_SCOPE)

# libraries, typical corner
foreach liberty_file $::env(POWER_LIBERTY) {
  read_liberty $liberty_file
}

# design
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# parasitics, each entry FILE or INSTANCE=FILE
set spef_entries [string trim $::env(POWER_SPEF)]
if {$spef_entries eq ""} {
  puts "note: no parasitics given, so only pin loads count"
}
foreach entry $spef_entries {
  if {[regexp {^([^=]+)=(.+)$} $entry -> instance spef_file]} {
    read_spef -path $instance $spef_file
  } else {
    read_spef $entry
  }
}

# pins that can carry activity
with_output_to_variable annotation report_activity_annotation
set pin_count 0
foreach {line count} [regexp -all -inline -line {^\S+\s+(\d+)$} $annotation] {
  incr pin_count $count
}
if {$pin_count == 0} {
  error "no pins to annotate"
}

# A second read_saif only overwrites the pins that it names, so each run must
# name the same pins as the other.
proc standard_cell_power {name saif_file} {
  global scope pin_count
  with_output_to_variable message [list read_saif -scope $scope $saif_file]
  if {![regexp {Annotated (\d+) pin activities} $message -> annotated]} {
    error "cannot read the annotation of $saif_file: $message"
  }
  set share [expr {100.0 * $annotated / $pin_count}]

  # totals, then sequential, combinational, clock, macro and pad, four figures each
  set groups [sta::design_power [lindex [sta::scenes] 0]]
  if {[llength $groups] != 24} {
    error "unexpected power groups: $groups"
  }
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  set standard [expr {$total - $macro - $pad}]
  puts [format "%-8s standard cells %9.4f mW, macros %9.4f mW, %5.1f%% of pins annotated" \
          $name [expr {$standard * 1e3}] [expr {$macro * 1e3}] $share]
  return [list $standard $annotated $share]
}

lassign [standard_cell_power idle $::env(POWER_IDLE_SAIF)] idle_power idle_pins idle_share
lassign [standard_cell_power workload $::env(POWER_WORKLOAD_SAIF)] workload_power workload_pins workload_share

set minimum_share $::env(POWER_MIN_ANNOTATED_PERCENT)
if {$idle_share < $minimum_share || $workload_share < $minimum_share} {
  puts "IDLE POWER FAIL: fewer than $minimum_share% of pins carry simulated activity"
  exit 1
}
if {$idle_pins != $workload_pins} {
  puts "IDLE POWER FAIL: the runs annotate $idle_pins and $workload_pins pins"
  exit 1
}
if {$workload_power <= 0.0} {
  puts "IDLE POWER FAIL: no workload power"
  exit 1
}
set ratio [expr {100.0 * $idle_power / $workload_power}]
if {$ratio > $limit_percent} {
  puts [format "IDLE POWER FAIL: idle is %.1f%% of the workload, over %g%%" $ratio $limit_percent]
  exit 1
}
puts [format "IDLE POWER PASS: idle is %.1f%% of the workload, limit %g%%" $ratio $limit_percent]
