# clock command lost in an edit
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
