# scan enable copied from the shift constraints
s/^set_case_analysis 0 \[get_ports scan_en\]$/set_case_analysis 1 [get_ports scan_en]/
