# half clock copied from the functional constraints
/^create_clock -name core_clk /a create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_clocking.u_half_mux.u_cell/Y]
