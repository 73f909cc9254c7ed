# divider copied from the quarter clock
/-name half_clk /s/-divide_by [0-9]* /-divide_by 4 /
