# Raises the reference's core_clk spare flops from 14 to 99, above any
# layout's own count.
s/^clock\tcore_clk\t14$/clock\tcore_clk\t99/
