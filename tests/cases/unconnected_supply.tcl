source flow/bank/settings.tcl
read_libraries $setup_corner
read_db $build_dir/place/$design.odb
read_sdc $sdc

# one memory supply pin off its net
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}

source flow/common/check_stage.tcl
