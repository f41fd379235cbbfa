set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_term [$block findBTerm $scan_enable_port]
set scan_enable_net [$scan_enable_term getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  $scan_enable_term connect $scan_enable_net
}

# each plain flop becomes the scan flop of the same drive and threshold
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive tag]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan swap: $swapped flops"
