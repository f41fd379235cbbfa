source flow/constraints/tce_top.sdc

# a request budget of 650 ps in place of 530, which the port clock gates' enables cannot meet
set_input_delay -clock clk -max 650 [get_ports {req*_valid req*_data}]
