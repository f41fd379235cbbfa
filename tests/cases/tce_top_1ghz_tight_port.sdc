source flow/constraints/tce_top_1ghz.sdc

# a request budget of 550 ps in place of 451, which the port clock gates' enables cannot meet
set_input_delay -clock clk -max 550 [get_ports {req*_valid req*_data}]
