source flow/constraints/tce_top_1ghz.sdc

# a period that the grade's layout cannot meet, so that flat timing must fail
create_clock -name clk -period 700 [get_ports clk]
set_propagated_clock [get_clocks clk]
