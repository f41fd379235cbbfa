source flow/bank/settings.tcl
read_libraries $setup_corner
read_db $build_dir/place/$design.odb
read_sdc $sdc

# one output without its delay
unset_output_delay -clock clk [get_ports rsp_valid]

source flow/common/check_stage.tcl
