set scope $::env(POWER_SCOPE)
set output_dir $::env(POWER_GROUPS_DIR)
set saif_file $::env(POWER_WORKLOAD_SAIF)

# the SAIF must span exactly the workload window of its own run
set channel [open $saif_file]
set header [read $channel 2000]
close $channel
set units {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $header -> scale unit]
    || ![dict exists $units $unit]
    || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
  puts "POWER GROUPS FAIL: no TIMESCALE or DURATION in the header of $saif_file"
  exit 1
}
set saif_ns [expr {double($duration) * $scale * [dict get $units $unit] * 1e9}]
set window_ns $::env(POWER_WINDOW_NS)
if {abs($saif_ns - $window_ns) > 0.01} {
  puts [format "POWER GROUPS FAIL: %s spans %.3f ns, the workload window %.3f ns" $saif_file $saif_ns $window_ns]
  exit 1
}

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
  puts "POWER GROUPS FAIL: no parasitics given"
  exit 1
}
foreach entry $spef_entries {
  if {[regexp {^([^=]+)=(.+)$} $entry -> instance spef]} {
    read_spef -path $instance $spef
  } else {
    read_spef $entry
  }
}

# workload activity
with_output_to_variable annotation report_activity_annotation
set pin_count 0
foreach {line count} [regexp -all -inline -line {^\S+\s+(\d+)$} $annotation] {
  incr pin_count $count
}
with_output_to_variable message [list read_saif -scope $scope $saif_file]
if {$pin_count == 0 || ![regexp {Annotated (\d+) pin activities} $message -> annotated]} {
  puts "POWER GROUPS FAIL: cannot read the annotation of $saif_file: $message"
  exit 1
}
set share [expr {100.0 * $annotated / $pin_count}]
puts [format "workload: %d of %d pins annotated (%.1f%%)" $annotated $pin_count $share]
if {$share < $::env(POWER_MIN_ANNOTATED_PERCENT)} {
  puts "POWER GROUPS FAIL: fewer than $::env(POWER_MIN_ANNOTATED_PERCENT)% of pins carry simulated activity"
  exit 1
}

# design totals, as idle power reports them
set scene [lindex [sta::scenes] 0]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
  puts "POWER GROUPS FAIL: unexpected power groups: $groups"
  exit 1
}
set channel [open $output_dir/totals.tsv w]
foreach {name offset} {total 0 registers 4 logic 8 clock 12 macros 16 pads 20} {
  puts $channel [join [concat $name [lrange $groups $offset [expr {$offset + 3}]]] "\t"]
}
close $channel

# cell pins, for the netlist reader
set channel [open $output_dir/cell_pins.tsv w]
set cells {}
foreach instance [sta::network_leaf_instances] {
  dict set cells [get_property $instance ref_name] 1
}
foreach cell [lsort [dict keys $cells]] {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  foreach pin [get_lib_pins -of_objects $lib_cell] {
    puts $channel "$cell\t[get_property $pin name]\t[get_property $pin direction]"
  }
}
close $channel

# power of every leaf instance
set channel [open $output_dir/instances.tsv w]
foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance ref_name]
  lassign [sta::instance_power $instance $scene] internal switching leakage
  puts $channel "[get_full_name $instance]\t$cell\t$internal\t$switching\t$leakage"
}
close $channel

set registers {}
foreach instance [all_registers -cells] {
  if {![get_property $instance is_memory] && ![get_property $instance is_clock_gate]} {
    lappend registers $instance
  }
}
puts "[llength $registers] registers"

# Every register pin but the clock is held at rest in its workload state, so
# that what remains of a register's internal power is the part its clock pin
# draws. Each setting drops the propagated activities, so the pins are set in
# batches of equal duty, rounded to 1%.
set quiet_pins {}
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin direction] ne "internal" && ![get_property $pin is_clock]} {
      set duty [format %.2f [lindex [get_property $pin activity] 1]]
      dict lappend quiet_pins $duty $pin
    }
  }
}
dict for {duty pins} $quiet_pins {
  set_power_activity -pins $pins -density 0 -duty $duty
}
set channel [open $output_dir/registers_clock.tsv w]
foreach register $registers {
  lassign [sta::instance_power $register $scene] internal switching leakage
  puts $channel "[get_full_name $register]\t$internal\t$switching\t$leakage"
}
close $channel
puts "POWER GROUPS STA DONE"
