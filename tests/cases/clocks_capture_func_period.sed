# base grade functional period left in the capture constraints
/^create_clock -name core_clk /s/-period [0-9.]* /-period 888.889 /
