# Compact derivative of the base grade: release 1.2's function at 1.125 GHz
# in an outline of at most 27,700 um2 (85% of the base grade's die), its core
# 1.5 times as tall as wide. Every other limit is the base grade's.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram7_64x256 = 1.0
macro_mw.fakeram7_256x32 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan capture: test_mode 1 and scan_en 0, both dividers bypassed, so core_clk
# alone clocks every register, at the scan clock's 100 MHz (stuck-at capture).
[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "half_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.0534]

[[timing.clock]]
name = "quarter_clk"
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.1067]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = "chk_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]

[[timing.port]]
name = "xlt_*"
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_cycles_per_chunk"
max = 8.0

# Outline of the derivative, 1.5 times as tall as wide.
[[goal]]
figure = "die_area_um2"
max = 27700
