source [file dirname [info script]]/common.tcl

load_stage 5_scan_stitch

# PLACEMENT AFTER STITCHING
global_placement -incremental -timing_driven -density $place_density

# SCAN ENABLE TREE
# scan_en has no drive limit at its port, so a fanout bound on the port gives
# it a tree. A bound on the whole design slowed timing paths with small
# buffers. The timer computes no slew on a net held by case analysis, so the
# case is lifted while the tree is built, or its slews would go unseen.
estimate_parasitics -placement
set_max_fanout $scan_enable_fanout [get_ports scan_en]
unset_case_analysis [get_ports scan_en]
repair_design_all_nets
set_case_analysis 0 [get_ports scan_en]
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_detail_place

# REPORTS
set reports_dir $results_dir/reports
file mkdir $reports_dir
estimate_parasitics -placement

proc clock_summary {} {
  set lines {}
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {[llength $worst] == 0} {
      lappend lines [format "%-12s %10s %10s %8s" $clock - - 0]
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing [find_timing_paths -path_group $clock -path_delay max -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    lappend lines [format "%-12s %10.1f %10.1f %8d" $clock $wns $tns [llength $failing]]
  }
  return $lines
}

set summary [open $reports_dir/6_timing_summary.rpt w]
puts $summary [format "%-12s %10s %10s %8s" clock "WNS (ps)" "TNS (ps)" failing]
foreach line [clock_summary] {
  puts $summary $line
}
close $summary
puts [exec cat $reports_dir/6_timing_summary.rpt]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports_dir/6_worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_electrical.rpt
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set setup_report [open $reports_dir/6_check_setup.rpt w]
puts $setup_report $setup_text
close $setup_report
report_design_area > $reports_dir/6_area.rpt
report_design_area

# IR ESTIMATE
# The platform leaves M8 and M9 without resistance, which stops the analysis;
# the values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
report_power > $reports_dir/6_power.rpt

# Macros draw the power that the IR target assumes, not their Liberty figure.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports_dir/6_ir_$net.csv
}
