# mgmt_clk renamed along with every reference to it
s/mgmt_clk/reg_clk/g
s/\[get_ports reg_clk\]/[get_ports mgmt_clk]/
