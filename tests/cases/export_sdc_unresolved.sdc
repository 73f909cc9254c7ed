create_clock -name core_clk -period 888.889 [get_ports core_clk]

source /opt/signoff/sdc.tcl

# CORE_CLK: WEST CHUNK INPUT
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports -filter "direction == input" chk_*]
set_input_delay {*}$core_outside -max 400 $west_inputs

# The output budget counts from a number that only sign-off's sdc.tcl can
# work out, so the export cannot resolve it.
set core_latency [mean_clock_arrival core_clk]
set_output_delay -clock core_clk [expr {$core_latency + 400}] [get_ports -filter "direction == output" chk_*]
