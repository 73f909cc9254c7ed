# base grade bound of two core periods left on core_rst_n
/^set_max_delay .*-from \[get_ports core_rst_n\]$/s/^set_max_delay [0-9.]* /set_max_delay 1777.778 /
