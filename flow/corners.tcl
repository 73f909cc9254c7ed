set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(PNR_GRADE_SETTINGS)]} {
  source $::env(PNR_GRADE_SETTINGS)
}
source $::env(PNR_HOOKS)
source $flow_dir/guards.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir [expr {[info exists ::env(PNR_RESULTS)] ? $::env(PNR_RESULTS) : "build/pnr"}]
set mode_sdc [dict create \
  func  [expr {[info exists ::env(PNR_SDC)] ? $::env(PNR_SDC) : "constraints/func.sdc"}] \
  shift [expr {[info exists ::env(PNR_SHIFT_SDC)] ? $::env(PNR_SHIFT_SDC) : "constraints/shift.sdc"}]]
file mkdir $results_dir

# LIBRARIES
# From the clock tree on, setup is repaired at SS and hold at FF in both modes.
# The SRAM views have no corner, so each corner reads the same file.
define_corners slow fast
set lib_dir $platform_dir/lib/NLDM
set corner_libs [dict create slow {} fast {}]
foreach {corner process} {slow SS fast FF} {
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      dict lappend corner_libs $corner \
        [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib.gz]] 0]
    }
    dict lappend corner_libs $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_*.lib]
  }
  foreach master [list $staging_master $descriptor_master $translation_master $completion_master] {
    dict lappend corner_libs $corner $lib_dir/$master.lib
  }
  foreach file [dict get $corner_libs $corner] {
    read_liberty -corner $corner $file
  }
}

# Test controls that each mode's SDC holds
set mode_cases [dict create \
  func    {scan_en 0 test_mode 0} \
  shift   {scan_en 1 test_mode 1} \
  capture {scan_en 0 test_mode 1}]

# Reads every mode's constraints and checks its clocks. The corners defined
# above time func, and the other modes get scenes of their own on the same
# libraries. Scan capture runs on shift's clock paths through the bypass
# muxes, so the tree is built for func and shift alone, and capture joins
# the repairs after it only where PNR_CAPTURE_SDC names its constraints.
proc read_modes {} {
  global mode_sdc corner_libs flow_dir
  if {$::clock_tree_built && [info exists ::env(PNR_CAPTURE_SDC)] && $::env(PNR_CAPTURE_SDC) ne ""} {
    dict set mode_sdc capture $::env(PNR_CAPTURE_SDC)
  }
  dict for {mode file} $mode_sdc {
    set_mode $mode
    if {$mode ne "func"} {
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner]
      }
    }
    read_checked_sdc $file
    set ::env(MODE) $mode
    source $flow_dir/check_clocks.tcl
  }
  set_mode func
}

# The port budgets count from the mean arrival of the built tree. A port
# delay with a reference pin does not replace one that was read before, so
# the stages after the tree read each SDC once, with the tree already built.
proc load_stage {path {tree_built 0}} {
  global platform_dir signal_layers clock_layers dont_use_cells mode_sdc
  read_db $path
  set ::clock_tree_built $tree_built
  read_modes
  if {$tree_built} {
    foreach mode [dict keys $mode_sdc] {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The timer computes no slew on a net held by case analysis, so the scan
# enable tree, constant in every mode, is repaired with its case lifted.
proc repair_design_with_scan_enable {} {
  global mode_sdc mode_cases
  foreach mode [dict keys $mode_sdc] {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
  repair_design_all_nets
  foreach mode [dict keys $mode_sdc] {
    set_mode $mode
    set_case_analysis [dict get $mode_cases $mode scan_en] [get_ports scan_en]
  }
  set_mode func
}

# The functional scenes carry the corner's own name.
proc mode_scene {mode corner} {
  return [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
}

proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
  write_verilog $results_dir/$name.v
}

# REPORTS
# Worst and total slack of each clock's path group in one scene.
proc slack_lines {mode scene delay width} {
  set lines {}
  set_mode $mode
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $scene -group_path_count 1]
    if {[llength $worst] == 0} {
      lappend lines [format "%-*s %-12s %-4s %10s %10s %8s" $width $scene $clock $delay - - 0]
      continue
    }
    set failing [find_timing_paths -path_group $clock -path_delay $delay -scenes $scene -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    lappend lines [format "%-*s %-12s %-4s %10.1f %10.1f %8d" $width $scene $clock $delay \
      [get_property [lindex $worst 0] slack] $tns [llength $failing]]
  }
  set_mode func
  return $lines
}

# Setup at SS and hold at FF in every mode, the worst paths and the limits.
proc report_stage {number} {
  global results_dir mode_sdc
  set reports_dir $results_dir/reports
  file mkdir $reports_dir
  set width [expr {[tcl::mathfunc::max {*}[lmap mode [dict keys $mode_sdc] {string length [mode_scene $mode slow]}]] + 1}]
  set summary [open $reports_dir/${number}_timing_summary.rpt w]
  puts $summary [format "%-*s %-12s %-4s %10s %10s %8s" $width scene clock check "WNS (ps)" "TNS (ps)" failing]
  foreach mode [dict keys $mode_sdc] {
    foreach {corner delay} {slow max fast min} {
      foreach line [slack_lines $mode [mode_scene $mode $corner] $delay $width] {
        puts $summary $line
      }
    }
  }
  close $summary
  puts [exec cat $reports_dir/${number}_timing_summary.rpt]
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports_dir/${number}_worst_setup.rpt
  set hold_scenes [lmap mode [dict keys $mode_sdc] {mode_scene $mode fast}]
  report_checks -path_delay min -scenes $hold_scenes -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports_dir/${number}_worst_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/${number}_electrical.rpt
  report_clock_latency > $reports_dir/${number}_clock_latency.rpt
  report_design_area
}
