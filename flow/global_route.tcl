source [file dirname [info script]]/corners.tcl

load_stage $results_dir/8_clock_repair.odb 1
set reports_dir $results_dir/reports
file mkdir $reports_dir

# LAYER ADJUSTMENTS
# Capacity cuts from the congestion map of the first run, layer by layer.
# Empty means the stock capacity.
set layer_adjustments {}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The route is accepted with overflow so that the map and the reports are
# written. The stage stops below if any overflow is left.
file delete $reports_dir/9_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/9_congestion.rpt

# TIMING REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage 9_before_repair
global_route -start_incremental
repair_design_with_scan_enable
repair_setup_and_hold $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion
check_placement

# OVERFLOW
# Overflow left after the incremental update stops the stage, since the
# detailed router would spend its time on the congested spots.
set overflow_count 0
if {[file exists $reports_dir/9_congestion.rpt]} {
  set overflow_count [llength [regexp -all -inline {violation type:} [exec cat $reports_dir/9_congestion.rpt]]]
}
puts "global route: $overflow_count congested places in the report"
if {$overflow_count > 0} {
  error "global route: overflow left, see $reports_dir/9_congestion.rpt"
}

write_guides $results_dir/9_global_route.guide
save_stage 9_global_route
estimate_parasitics -global_routing
report_stage 9
