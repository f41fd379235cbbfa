source flow/top/settings.tcl
read_stage route {SS FF}
read_spef -corner ss $build/route/$design.spef
read_spef -corner ff $build/route/$design.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
report_worst_slack -max
report_worst_slack -min

# threshold voltages of late cells
# Sign-off's extraction reads up to about 20 ps later than the router's on
# the longest paths. Late cells therefore get a faster threshold voltage of
# the same footprint until their paths keep closure_setup_margin on the
# extracted wires. No cell moves, so the routing stands.
set_dont_use $closure_dont_use
repair_timing -setup -setup_margin $closure_setup_margin -sequence vt_swap -match_cell_footprint \
  -skip_buffering -skip_cell_moves
set_dont_use $dont_use_cells

# the faster cells must not cost hold
set hold_slack [sta::worst_slack -min]
if {$hold_slack < $closure_hold_floor} {
  error "closure: hold slack [format %.1f $hold_slack] ps after the swaps, under $closure_hold_floor ps"
}

set reports $build/closure
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage closure
