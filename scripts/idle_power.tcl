set limit_percent $::env(POWER_LIMIT_PERCENT)
set scope $::env(POWER_SCOPE)
set corner $::env(POWER_CORNER)

# libraries of one corner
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

# the span of a SAIF file in clk cycles, from its header
set clock [get_clocks clk]
if {$clock eq ""} {
  error "the constraints define no clock clk"
}
set period_s [sta::time_ui_sta [get_property $clock period]]
proc saif_cycles {saif_file} {
  global period_s
  set channel [open $saif_file]
  set header [read $channel 2000]
  close $channel
  set units {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $header -> scale unit]
      || ![dict exists $units $unit]
      || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
    error "no TIMESCALE or DURATION in the header of $saif_file"
  }
  set seconds [expr {double($duration) * $scale * [dict get $units $unit]}]
  return [list [expr {$seconds * 1e9}] [expr {$seconds / $period_s}]]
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
  set power [dict create \
    registers [lindex $groups 7] \
    logic [lindex $groups 11] \
    clock [lindex $groups 15] \
    macros [lindex $groups 19] \
    pads [lindex $groups 23]]
  dict set power standard [expr {[lindex $groups 3] - [dict get $power macros] - [dict get $power pads]}]
  puts [format "%-8s standard cells %9.4f mW, macros %9.4f mW, %5.1f%% of pins annotated" \
          $name [expr {[dict get $power standard] * 1e3}] [expr {[dict get $power macros] * 1e3}] $share]
  return [list $power $annotated $share]
}

lassign [standard_cell_power idle $::env(POWER_IDLE_SAIF)] idle idle_pins idle_share
lassign [standard_cell_power workload $::env(POWER_WORKLOAD_SAIF)] workload workload_pins workload_share

# breakdown
lassign [saif_cycles $::env(POWER_IDLE_SAIF)] idle_ns idle_cycles
lassign [saif_cycles $::env(POWER_WORKLOAD_SAIF)] workload_ns workload_cycles
puts ""
puts "corner $corner, mode func, clk period [format %.3f [expr {$period_s * 1e9}]] ns"
puts [format "idle run %s: %.1f ns of activity, %.0f clk cycles" $::env(POWER_IDLE_RUN) $idle_ns $idle_cycles]
puts [format "workload run %s: %.1f ns of activity, %.0f clk cycles" \
        $::env(POWER_WORKLOAD_RUN) $workload_ns $workload_cycles]
puts [format "%-26s %12s %12s %8s" group "idle mW" "workload mW" "ratio"]
foreach {key label} {
  clock "clock tree"
  registers "registers"
  logic "logic"
  standard "standard cells"
  macros "macros, apart"
} {
  set idle_value [expr {[dict get $idle $key] * 1e3}]
  set workload_value [expr {[dict get $workload $key] * 1e3}]
  set ratio [expr {$workload_value > 0 ? [format "%.1f%%" [expr {100.0 * $idle_value / $workload_value}]] : "n/a"}]
  puts [format "%-26s %12.4f %12.4f %8s" $label $idle_value $workload_value $ratio]
}
puts ""

set idle_power [dict get $idle standard]
set workload_power [dict get $workload standard]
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
