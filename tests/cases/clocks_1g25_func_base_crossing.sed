# base grade crossing bound left in the constraints
/^set_max_delay .*-from \[get_clocks mgmt_clk\] -to \[get_clocks core_clk\]$/s/^set_max_delay [0-9.]* /set_max_delay 888.889 /
