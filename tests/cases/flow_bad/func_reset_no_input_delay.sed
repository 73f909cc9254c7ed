/^set_input_delay 0 -clock /d
