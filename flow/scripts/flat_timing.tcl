source flow/common/platform.tcl
set_thread_count 4
set build $::env(TOP_BUILD)
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set reports $build/flat_timing
if {[info exists ::env(FLAT_TIMING_DIR)]} {
  set reports $::env(FLAT_TIMING_DIR)
}
file mkdir $reports
set run ${mode}_$corner

source flow/scripts/flat_view.tcl

# path groups
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
set boundary [get_pins -of_objects $banks -filter "direction != inout"]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set groups [list \
  registers [list -from $launch -to $capture] \
  {partition pins} [list -from $launch -through $boundary -to $capture] \
  {port inputs} [list -from $inputs] \
  {port outputs} [list -to $outputs] \
  all {}]

# setup at the slow corner, hold at both
set checks {min hold}
if {$corner eq "SS"} {
  set checks {max setup min hold}
}

proc worst_path {delay arguments} {
  set paths [find_timing_paths -path_delay $delay {*}$arguments]
  if {[llength $paths] == 0} {
    return {}
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set figures {}
set failures {}
foreach {delay check} $checks {
  set parts {}
  foreach {group arguments} $groups {
    set path [worst_path $delay $arguments]
    if {$path eq ""} {
      error "flat timing found no $check path in the group '$group'"
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "flat timing read no slack for the $check group '$group'"
    }
    lappend parts [format "%s %+.1f" $group $slack]
    set file_name $reports/${run}_${check}_[string map {{ } _} $group].txt
    report_checks -path_delay $delay {*}$arguments -group_path_count 10 -sort_by_slack -digits 1 \
      -format full_clock_expanded > $file_name
    if {$slack < 0} {
      lappend failures [format "%s %s %.1f ps (%s to %s, in %s)" $group $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        $file_name]
    }
  }
  lappend figures "$check [join $parts {, }] ps"
}
report_clock_skew > $reports/${run}_skew.txt

set summary "$mode $corner: [join $figures {; }]"
puts $summary
set file [open $reports/${run}_summary.txt w]
puts $file $summary
puts $file [join $reference_text "\n"]
close $file

if {[llength $failures] > 0} {
  error "flat timing fails in $mode mode at $corner: [join $failures {; }]"
}
