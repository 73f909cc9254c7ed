/^set shift_inputs /s/ div_rst_n / div_rstn /
