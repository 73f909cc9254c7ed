source [file dirname [info script]]/common.tcl

load_stage 3_scan_swap
check_endpoints

global_placement -timing_driven -density $place_density
report_design_area

save_stage 4_global_place
