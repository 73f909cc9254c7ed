source [file dirname [info script]]/corners.tcl

load_stage $results_dir/9_global_route.odb 1
read_guides $results_dir/9_global_route.guide
set reports_dir $results_dir/reports
file mkdir $reports_dir

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/10_route_drc.rpt -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing. It still runs, so that a rule added to the LEF is seen.
set antenna_count [check_antennas -report_file $reports_dir/10_antenna.rpt]
puts "detailed route: $antenna_count antenna violations"

save_stage 10_detail_route
