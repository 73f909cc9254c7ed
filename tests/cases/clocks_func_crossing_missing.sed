# crossing bound from mgmt_clk lost
/^set_max_delay .*-from \[get_clocks mgmt_clk\] -to \[get_clocks core_clk\]$/d
