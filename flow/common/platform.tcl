set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram_256x64}
set vt_tags {R L SL}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macro_masters {
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set layer_map $platform_dir/KLayout/asap7.lyt
set rc_rules $platform_dir/rcx_patterns.rules

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# corner names as the libraries spell them: SS, FF, TT
proc liberty_files {corner} {
  global platform_dir vt_tags macro_masters
  set lib $platform_dir/lib/NLDM
  set files {}
  foreach tag $vt_tags {
    set vt ${tag}VT
    foreach group {AO OA SIMPLE} {
      lappend files $lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the memories have one view, read at every corner
  foreach macro $macro_masters {
    lappend files $lib/$macro.lib
  }
  return $files
}

proc read_libraries {corners} {
  if {[llength $corners] == 1} {
    foreach file [liberty_files [lindex $corners 0]] {
      read_liberty $file
    }
    return
  }
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner [string tolower $corner] $file
    }
  }
}
