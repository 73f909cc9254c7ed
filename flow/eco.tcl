source [file dirname [info script]]/corners.tcl

load_stage $results_dir/11_final.odb 1
set reports_dir $results_dir/reports
file mkdir $reports_dir
set block [ord::get_db_block]

# PARASITICS
# ASAP7 has one set of RC rules, so the final stage's own extraction serves
# both corners. ECO_PARASITICS may name a folder with sign-off's SS.spef and
# FF.spef of the same layout instead.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  foreach {corner process} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$process.spef
  }
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/11_final.spef
  }
}

# The scan enable tree is constant under case analysis in both modes, and the
# timer leaves constant pins out of its slew report. Sign-off checks them, so
# the case analysis is lifted while the violators are listed.
set case_values [dict create func 0 shift 1]
proc slew_violators {} {
  global case_values
  dict for {mode value} $case_values {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  dict for {mode value} $case_values {
    set_mode $mode
    set_case_analysis $value [get_ports {scan_en test_mode}]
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

# ECO
# Every cell but the resized drivers is locked while the placer makes room.
remove_fillers
global_route -start_incremental

set old_status {}
foreach inst [$block getInsts] {
  dict set old_status [$inst getName] [$inst getPlacementStatus]
}

# An inverter or buffer of drive 1 or 2 with tens of um of routed wire sets
# the slew at the far loads. Drive 3 brings them under 200 ps at SS.
foreach inst_name $drivers {
  set master [[[$block findInst $inst_name] getMaster] getName]
  if {![regexp {^(INV|BUF)x(p[0-9]+|1|2)_(.*)$} $master -> kind drive suffix]} {
    error "eco: no resizing rule for $inst_name ($master)"
  }
  set new_master ${kind}x3_$suffix
  puts "eco: $inst_name $master -> $new_master"
  replace_cell $inst_name $new_master
}

foreach inst [$block getInsts] {
  if {[$inst getName] ni $drivers && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $old_status [$inst getName]]
  }
}

# Reroute every signal net on a resized driver.
foreach inst_name $drivers {
  foreach iterm [[$block findInst $inst_name] getITerms] {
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
