create_clock -name core_clk -period 888.889 [get_ports core_clk]
# divider copied from the quarter clock
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 4 \
    [get_pins u_clocking.u_half_mux.u_cell/Y]
create_generated_clock -name quarter_clk -source [get_ports core_clk] -divide_by 4 \
    [get_pins u_clocking.u_quarter_mux.u_cell/Y]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
