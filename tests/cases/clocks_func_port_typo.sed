# core_clock is no port, so core_clk becomes a virtual clock
/^create_clock -name core_clk /s/\[get_ports core_clk\]/[get_ports core_clock]/
