# scan enable case value lost in an edit
/^set_case_analysis .* \[get_ports scan_en\]$/d
