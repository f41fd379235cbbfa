source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set supply_off {{Nets/Power false} {Nets/Ground false}}
set view $::env(PICTURE_VIEW)
switch $view {
  floorplan {
    set options {}
  }
  placed {
    set options $supply_off
  }
  congestion {
    set options [concat $supply_off {{{Heat Maps/Estimated Congestion (RUDY)} true}}]
  }
  routed {
    set options $supply_off
  }
  default {
    error "unknown picture view $view"
  }
}

set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
file mkdir [file dirname $::env(PICTURE_PNG)]
save_image -width 800 {*}$arguments $::env(PICTURE_PNG)
