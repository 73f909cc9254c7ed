# virtual clock for port budgets, which the mode does not define
/^create_clock -name mgmt_clk /a create_clock -name host_clk -period 1777.778
