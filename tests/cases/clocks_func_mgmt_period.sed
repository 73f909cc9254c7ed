# 100 MHz in place of 200 MHz
/^create_clock -name mgmt_clk /s/-period [0-9.]* /-period 10000 /
