source [file dirname [info script]]/corners.tcl

load_stage $results_dir/7_clock_tree.odb 1
estimate_parasitics -placement
report_stage 7

source $flow_dir/scan_order.tcl
estimate_parasitics -placement

# SPARE CELLS
if {$spare_cells} {
  file mkdir $results_dir/reports
  source $flow_dir/spares.tcl
  estimate_parasitics -placement
}

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. The constant test
# controls and the clock ports are left out.
buffer_ports

# TIMING REPAIR
# Setup at SS and hold at FF, in every mode loaded. The tree stays as built.
repair_design_with_scan_enable
repair_setup_and_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement

save_stage 8_clock_repair
estimate_parasitics -placement
report_stage 8
