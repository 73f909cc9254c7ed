source constraints/func.sdc

# A source latency on core_clk stands for a tree that starts 150 ps late.
# The clock report must fail the insertion delay target on it.
set_clock_latency -source 150 [get_clocks core_clk]
