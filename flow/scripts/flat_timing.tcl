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

# One corner a session, as in the top's own sign-off run, because the port
# reference below is chosen for one corner.
read_libraries [list $corner]
read_verilog $::env(BANK_NETLIST)
read_verilog $build/finish/tce_top.v
link_design tce_top

# each partition copy takes the partition's own parasitics
set banks [get_cells -filter "ref_name == tce_bank" *]
read_spef $build/finish/tce_top.spef
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
}

# The constraints are read as before the tree, so that the port delays come
# in without a reference pin. Their reference is set below.
set ::clock_tree_built 0
read_sdc $::env(TOP_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival at the top's own registers,
# taken at the register nearest that mean, as the top's own run takes it with
# the partitions as macros. Over the flat view the mean would also take in
# the partitions' flops, which outnumber the top's three to one and are
# clocked earlier, and the reference would fall on a partition flop.
set bank_names [lmap bank $banks {get_full_name $bank}]
set reference {}
set reference_text {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[lsearch -exact $bank_names [lindex [split $pin_name /] 0]] >= 0} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [list $pin_name [expr {($early + $late) / 2}]]
  }
  if {[llength $arrivals] == 0} {
    error "clock $clock reaches no register of the top"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  set ranked [lmap item $arrivals {
    list [expr {abs([lindex $item 1] - $mean)}] {*}$item
  }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset pin_name arrival
  dict set reference $clock [get_pins $pin_name]
  lappend reference_text [format "%s mean %.1f ps over %d registers, reference %s at %.1f ps" \
    $clock $mean [llength $arrivals] $pin_name $arrival]
}

# the port delays again, each from its clock's reference
set ideal $reports/${run}_ideal.sdc
write_sdc $ideal
set file [open $ideal]
set lines [split [read $file] "\n"]
close $file
set port_clocks {}
set delays 0
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay \[get_ports \{([^\}]+)\}\]$} \
      $line -> direction delay clock side port]} {
    error "flat timing cannot read the port delay '$line'"
  }
  dict set port_clocks $port $clock 1
  if {[dict size [dict get $port_clocks $port]] > 1} {
    error "port $port has delays on several clocks, which flat timing does not take"
  }
  set_${direction}_delay $delay -clock $clock -$side -reference_pin [dict get $reference $clock] [get_ports $port]
  incr delays
}
if {$delays == 0} {
  error "flat timing found no port delay in $::env(TOP_SDC)"
}
puts "$delays port delays moved to the top's reference: [join $reference_text {; }]"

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
