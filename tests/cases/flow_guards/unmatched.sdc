source constraints/palila_rdm_func.sdc
set_input_delay -clock clk -max 3.4 [get_ports hit_vaild]
