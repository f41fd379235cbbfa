# Metal-only change, second step: the nets that the change touched are
# routed below metal_eco_top_layer, with every other net held. A session
# from the DEF, since held nets become special wiring, which the routers
# leave alone, and only the touched nets' wires leave this session.
set level $::env(METAL_ECO_LEVEL)
if {$level eq "bank"} {
  source flow/bank/settings.tcl
} else {
  source flow/top/settings.tcl
}
set_thread_count 4
set out $::env(METAL_ECO_BUILD)/finish

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level ne "bank"} {
  read_lef $bank_lef
}
read_def $out/connected.def
set block [ord::get_db_block]
set channel [open $out/touched.txt]
set touched [split [string trim [read $channel]] "\n"]
close $channel

# held nets: each wire shape and via becomes special wiring
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal eco route: $held nets held, [llength $touched] touched"

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$metal_eco_top_layer -clock $bottom_layer-$metal_eco_top_layer
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $metal_eco_top_layer -no_timing -verbose 1
write_def $out/routed_nets.def
