# supply pins
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins are not on a supply net of their kind: [lrange $unconnected 0 9]"
}

# clocks and endpoints
if {![check_setup -verbose -multiple_clock -loops -generated_clocks]} {
  error "check_setup found loops or clock faults"
}

# spare flops take a tie on their clock pins, so only they may stand unclocked
sta::redirect_string_begin
check_setup -verbose -no_clock
set listing [sta::redirect_string_end]
set unclocked {}
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  if {[info exists spare_prefix] && [string match "${spare_prefix}*" $name]} {
    continue
  }
  lappend unclocked $name
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] unclocked register pins: [lrange $unclocked 0 9]"
}

# check_setup also lists endpoints that only a set_max_delay bounds, such as
# the partitions' reset pins, so each listed endpoint is timed before it counts
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set unconstrained {}
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    error "check_setup listed '$name', which names no pin or port"
  }
  set paths [find_timing_paths -to $pins -path_delay max]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}
