source flow/common/platform.tcl
set_thread_count 4
set build $::env(TOP_BUILD)
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set reports $build/flat_timing
file mkdir $reports
set run placements_${mode}_$corner

source flow/scripts/flat_view.tcl

proc worst_slack_of {delay args} {
  set slacks [lmap path [find_timing_paths -path_delay $delay {*}$args] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    error "flat timing found no $delay path for $args"
  }
  return [format %+.1f [tcl::mathfunc::min {*}$slacks]]
}

# for each placement: register paths that end in the copy, register paths
# that cross its pins in either direction, and every path across its pins
# with the port paths
set checks {min hold}
if {$corner eq "SS"} {
  set checks {max setup min hold}
}
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
set lines {}
foreach bank $banks {
  set name [get_full_name $bank]
  set inside [lsearch -all -inline -glob [lmap pin $capture {get_full_name $pin}] $name/*]
  set boundary [get_pins -of_objects $bank -filter "direction != inout"]
  set groups [list \
    {ending inside} [list -from $launch -to [get_pins $inside]] \
    {across its pins} [list -from $launch -through $boundary -to $capture] \
    {with port paths} [list -through $boundary]]
  set parts {}
  foreach {group arguments} $groups {
    set figures {}
    foreach {delay check} $checks {
      lappend figures "$check [worst_slack_of $delay {*}$arguments]"
    }
    lappend parts "$group [join $figures {, }] ps"
  }
  lappend lines "$mode $corner $name: [join $parts {; }]"
}

set file [open $reports/${run}.txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file
