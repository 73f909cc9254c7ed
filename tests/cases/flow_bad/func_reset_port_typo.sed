/^set_max_delay 1777.778 /s/get_ports core_rst_n/get_ports core_rstn/
