source [file dirname [info script]]/corners.tcl

load_stage $results_dir/11_final.odb 1
set reports_dir $results_dir/reports
file mkdir $reports_dir
set block [ord::get_db_block]

# PARASITICS
# ASAP7 has one set of RC rules, so one extraction serves every scene. It is
# read without -corner, since a file read for a corner reaches only the
# functional scenes of that corner and leaves the test modes' scenes without
# wires.
# ECO_PARASITICS may name a folder with sign-off's SS.spef of the same layout.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  read_spef $::env(ECO_PARASITICS)/SS.spef
} else {
  read_spef $results_dir/11_final.spef
}

# The scan enable tree is constant under case analysis in every mode, and the
# timer leaves constant pins out of its slew report. Sign-off checks them, so
# the case analysis is lifted while the violators are listed.
proc slew_violators {} {
  global mode_sdc mode_cases
  foreach mode [dict keys $mode_sdc] {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  foreach mode [dict keys $mode_sdc] {
    set_mode $mode
    dict for {port value} [dict get $mode_cases $mode] {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode func
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      lappend pins $pin $slew
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unread line in the slew report: $line"
    }
  }
  return $pins
}

set violators [slew_violators]
puts "eco: [expr {[llength $violators] / 2}] pins over the slew limit before the edit"
set report [open $reports_dir/12_slew_before.rpt w]
foreach {pin slew} $violators {
  puts $report [format "%-52s %8s ps" $pin $slew]
}
close $report

# DRIVERS OF THE SLOW NETS
set drivers {}
foreach {pin slew} $violators {
  set net [[$block findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] && $inst_name ni $drivers} {
      lappend drivers $inst_name
    }
  }
}

# HOLD ENDPOINTS
# Routing moves hold slack a few ps either way from the global-route
# estimate, so endpoints that ended under the repair's margin are listed.
proc hold_endpoints {} {
  global hold_margin mode_sdc
  set endpoints {}
  foreach mode [dict keys $mode_sdc] {
    set scene [mode_scene $mode fast]
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      lappend endpoints [list [get_full_name [get_property $path endpoint]] $scene [get_property $path slack]]
    }
  }
  set_mode func
  return $endpoints
}
set hold_before [hold_endpoints]
set report [open $reports_dir/12_hold_before.rpt w]
foreach endpoint $hold_before {
  puts $report [format "%-60s %-10s %6.1f ps" {*}$endpoint]
}
close $report
puts "eco: [llength $hold_before] hold endpoints under the margin of $hold_margin ps before the edit"

# SETUP ENDPOINTS
# Sign-off's extraction can read a few ps worse than the stage's own, so a
# grade closing near its period repairs setup under a margin of its own.
# With a margin of 0 only failing ends count.
proc setup_endpoints {} {
  global eco_setup_margin
  set_mode func
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] slow [get_property $path slack]]
  }
  return $endpoints
}
set setup_before [setup_endpoints]
set report [open $reports_dir/12_setup_before.rpt w]
foreach endpoint $setup_before {
  puts $report [format "%-60s %-10s %6.1f ps" {*}$endpoint]
}
close $report
puts "eco: [llength $setup_before] setup endpoints under the margin of $eco_setup_margin ps before the edit"

# ECO
# Ends under the setup margin are repaired first, so that the hold repair
# sees their new paths. Drivers of slow nets are resized and the hold repair runs once more, with
# every other cell locked while the placer makes room. Every net on a new or
# changed cell is routed again. With nothing to mend the routed layout is
# kept as it is.
set changes {}
if {[llength $drivers] > 0 || [llength $hold_before] > 0 || [llength $setup_before] > 0} {
  remove_fillers
  global_route -start_incremental

  set old_status {}
  set old_master {}
  foreach inst [$block getInsts] {
    dict set old_status [$inst getName] [$inst getPlacementStatus]
    dict set old_master [$inst getName] [[$inst getMaster] getName]
  }

  # An inverter or buffer of drive 1 or 2 with tens of um of routed wire sets
  # the slew at the far loads. Drive 3 brings them under 200 ps at SS.
  foreach inst_name $drivers {
    set master [[[$block findInst $inst_name] getMaster] getName]
    if {![regexp {^(INV|BUF)x(p[0-9]+|1|2)_(.*)$} $master -> kind drive suffix]} {
      error "eco: no resizing rule for $inst_name ($master)"
    }
    replace_cell $inst_name ${kind}x3_$suffix
  }
  if {[llength $setup_before] > 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[llength $hold_before] > 0 || [llength $setup_before] > 0} {
    repair_hold $hold_margin
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $old_master $name]} {
      lappend changes "$name added ($master)"
      lappend touched $inst
    } elseif {[dict get $old_master $name] ne $master} {
      lappend changes "$name [dict get $old_master $name] -> $master"
      lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $old_status [$inst getName]]
    }
  }

  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion

  # DETAILED ROUTE
  detailed_route -output_drc $reports_dir/12_route_drc.rpt -verbose 1

  # FILL
  set fill_cells {}
  foreach vt {R L SL} {
    foreach width {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${width}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
set report [open $reports_dir/12_eco_changes.rpt w]
puts $report [expr {[llength $changes] ? [join $changes \n] : "no change"}]
close $report
puts "eco: [llength $changes] cells changed"

# ROUTING CHECK
drt::check_drc -output_file $reports_dir/12_drc.rpt

save_stage 12_eco

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/12_eco.spef
read_spef $results_dir/12_eco.spef
report_stage 12

set violators [slew_violators]
set report [open $reports_dir/12_slew_after.rpt w]
foreach {pin slew} $violators {
  puts $report [format "%-52s %8s ps" $pin $slew]
}
close $report
puts "eco: [expr {[llength $violators] / 2}] pins over the slew limit after the edit"
if {[llength $violators] > 0} {
  error "eco: slew violations left, see $reports_dir/12_slew_after.rpt"
}

set hold_after [hold_endpoints]
set report [open $reports_dir/12_hold_after.rpt w]
foreach endpoint $hold_after {
  puts $report [format "%-60s %-10s %6.1f ps" {*}$endpoint]
}
close $report
puts "eco: [llength $hold_after] hold endpoints under the margin after the edit"
foreach endpoint $hold_after {
  if {[lindex $endpoint 2] < 0} {
    error "eco: hold violated after the edit, see $reports_dir/12_hold_after.rpt"
  }
}
