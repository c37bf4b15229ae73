set_input_delay -clock core_clk -max 1.0 [get_ports smp_dat]
