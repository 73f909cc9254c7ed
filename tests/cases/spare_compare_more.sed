# Raises the reference's core_clk spare flops from 14 to 15, one above the
# layout's own 14.
s/^clock\tcore_clk\t14$/clock\tcore_clk\t15/
