set_input_delay -clock clk -max 250 [get_ports ev_missing]
