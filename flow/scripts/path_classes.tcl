# Where the setup slack goes on one level's layout at the slow corner in
# mission mode: the worst path of each class, with its levels and its cell
# and wire delay, and the count of failing endpoints in each class.
# PATH_LEVEL is tce_bank or tce_top, PATH_STAGE the stage whose database and
# parasitics are read (route or finish), PATH_REPORT the report file.
set level $::env(PATH_LEVEL)
set stage $::env(PATH_STAGE)
set ::env(SIGNOFF_MODE) func
if {$level eq "tce_top"} {
  source flow/top/settings.tcl
  read_top_libraries {SS}
  read_db $build/$stage/$design.odb
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set spef $build/$stage/$design.spef
} else {
  source flow/bank/settings.tcl
  read_libraries {SS}
  read_db $build_dir/$stage/$design.odb
  set ::clock_tree_built 1
  read_sdc $sdc
  set spef $build_dir/$stage/$design.spef
}
set_propagated_clock [all_clocks]
if {[file exists $spef]} {
  read_spef $spef
} else {
  error "path classes: no parasitics at $spef"
}

proc pin_class {name is_port} {
  if {$is_port} {
    return port
  }
  if {[regexp {^u_bank[0-3]/} $name]} {
    return partition
  }
  set inst [get_cells -quiet -of_objects [get_pins -quiet $name]]
  if {$inst ne "" && [string match fakeram* [get_property $inst ref_name]]} {
    return sram
  }
  return register
}

# levels, cell and wire delay of a path after its launch pin, and the
# arrival there (clock latency and clock to output)
proc path_delays {path_end} {
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous_arrival ""
  set previous_cell ""
  set launch ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$launch eq ""} {
      set launch $arrival
    }
    set cell [get_cells -quiet -of_objects $pin]
    set cell_name [expr {$cell ne "" ? [get_full_name $cell] : ""}]
    if {$previous_arrival ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      if {$cell_name ne "" && $cell_name eq $previous_cell} {
        set cell_delay [expr {$cell_delay + $step}]
        incr cells
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous_arrival $arrival
    set previous_cell $cell_name
  }
  return [list $cells $cell_delay $wire_delay $launch]
}

set path_ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
set classes {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[get_ports -quiet $start_name] ne ""}]
  set end_port [expr {[get_ports -quiet $end_name] ne ""}]
  set class "[pin_class $start_name $start_port] -> [pin_class $end_name $end_port]"
  if {![dict exists $classes $class]} {
    lassign [path_delays $path_end] cells cell_delay wire_delay launch
    dict set classes $class [list $slack 0 $start_name $end_name $cells $cell_delay $wire_delay $launch]
  }
  if {$slack < 0} {
    set entry [dict get $classes $class]
    lset entry 1 [expr {[lindex $entry 1] + 1}]
    dict set classes $class $entry
  }
}

set report [open $::env(PATH_REPORT) w]
puts $report "path classes of $level, stage $stage, SS, func, [llength $path_ends] endpoints read"
puts $report [format "%-24s %9s %7s %9s %6s %9s %9s  %s" class "slack ps" failing "launch ps" levels "cell ps" "wire ps" "worst path"]
foreach class [dict keys $classes] {
  lassign [dict get $classes $class] slack failing start end cells cell_delay wire_delay launch
  puts $report [format "%-24s %9.1f %7d %9.1f %6d %9.1f %9.1f  %s -> %s" $class $slack $failing $launch $cells \
    $cell_delay $wire_delay $start $end]
}

# the counter loop of the partition, stage by stage
if {$level eq "tce_bank"} {
  set stages {
    "2 counter SRAM data to syndrome" {u_counter_sram*.u_macro} {u_counter_loop.correct_*}
    "3 correction to update" {u_counter_loop.correct_*} {u_counter_loop.update_*}
    "3 correction to head read" {u_counter_loop.correct_*} {u_trigger_sram*.u_macro}
    "4 add, compare and pop" {u_counter_loop.update_*} {u_counter_loop.result_*}
    "4 head entry to result" {u_trigger_sram*.u_macro} {u_counter_loop.result_*}
    "write-back to counter SRAM" {u_counter_loop.write_*} {u_counter_sram*.u_macro}
  }
  puts $report ""
  puts $report [format "%-32s %9s %9s %6s %9s %9s" "counter loop stage" "slack ps" "launch ps" levels "cell ps" "wire ps"]
  foreach {name from to} $stages {
    set paths [find_timing_paths -path_delay max -from [get_cells $from] -to [get_cells $to] -group_path_count 1]
    if {[llength $paths] == 0} {
      error "path classes: no path for stage $name"
    }
    lassign [path_delays [lindex $paths 0]] cells cell_delay wire_delay launch
    puts $report [format "%-32s %9.1f %9.1f %6d %9.1f %9.1f" $name [get_property [lindex $paths 0] slack] \
      $launch $cells $cell_delay $wire_delay]
  }
}
close $report
