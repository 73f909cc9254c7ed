# scan outputs bounded on the rising edge only
/^set_max_delay .*-to \[get_ports scan_out\*\]$/s/ -to / -rise_to /
