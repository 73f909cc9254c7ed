# crossing into mgmt_clk bounded by its own period
/^set_max_delay .*-from \[get_clocks core_clk\] -to \[get_clocks mgmt_clk\]$/s/^set_max_delay [0-9.]* /set_max_delay 5000 /
