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

