# the test mux passes core_clk to the management tree in shift
/^create_clock -name core_clk /a create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
