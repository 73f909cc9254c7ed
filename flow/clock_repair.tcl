source [file dirname [info script]]/corners.tcl

load_stage $results_dir/7_clock_tree.odb 1
estimate_parasitics -placement
report_stage 7

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches. The constant test
# controls and the clock ports are left out.
buffer_ports

# TIMING REPAIR
# Setup at SS and hold at FF, in both modes. The tree stays as built. The
# scan enable tree is constant in both modes, so only a repair that includes
# case-analysis nets keeps its slew in check.
repair_design_all_nets
repair_timing -setup -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement

save_stage 8_clock_repair
estimate_parasitics -placement
report_stage 8
