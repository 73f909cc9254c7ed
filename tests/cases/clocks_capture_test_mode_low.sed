# test mode copied from the functional constraints
s/^set_case_analysis 1 \[get_ports test_mode\]$/set_case_analysis 0 [get_ports test_mode]/
