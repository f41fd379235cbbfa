# The 1 GHz grade of the top: the core period at 1000 ps, and the port
# budgets at the 850 MHz grade's shares of the period (request and response
# 451 ps, fire 400 ps, the test ports as the requests). Every other
# constraint is that of the 850 MHz grade.
set grade_period 1000
set grade_port_budgets {request 451 response 451 fire 400 test 451}
source flow/constraints/tce_top.sdc

# Layout runs leave scan_en free only so that hold repair sees the shift
# paths. Sign-off holds it low in func and times it at the shift clock, so
# layout gives it no input delay rather than the request budget at 1000 ps.
if {$mode eq "layout"} {
  set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
}
