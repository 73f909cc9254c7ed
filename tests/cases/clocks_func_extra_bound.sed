# divider reset bounded like the other resets
/^set_max_delay .*-to \[get_ports scan_out\*\]$/a set_max_delay 400 -ignore_clock_latency -from [get_ports div_rst_n]
