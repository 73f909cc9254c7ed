# ARGUMENTS
set options [dict create out build/synth rtl rtl sdc constraints/func.sdc threads 8 flavours RVT,LVT tracker {} units 0]
foreach word $argv {
  lassign [split $word =] key value
  if {![dict exists $options $key]} {
    error "synth.tcl: unknown argument $word"
  }
  dict set options $key $value
}
set out_dir [dict get $options out]
file mkdir $out_dir

# LIBRARIES
# The first library sets the units (ps, fF), so the macros in ns and pF go last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour [split [dict get $options flavours] ,] {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and the scan flops are swapped in after the
# floorplan. Clock gates come only from wbe_icg, whose cells the RTL
# instantiates. The xp sizes are barred as in the kit's own flow.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# SETTINGS
set_thread_count [dict get $options threads]
set_design_rules -same_polarity

# Registers keep their RTL names and are never merged or dropped as constant,
# so that the sign-off RTL comparison pairs every one of them.
set_register_policy keep
set_keep_registers

# SOURCES
set sources [lsort [glob [dict get $options rtl]/*.sv]]
set parameters {}
if {[dict get $options tracker] ne ""} {
  lappend parameters -parameter TRACKER_ENTRIES=[dict get $options tracker]
}
read_rtl -top scad_wbe {*}$parameters {*}$sources

if {[dict get $options units]} {
  set_keep_hierarchy wbe_ingress wbe_staging wbe_release wbe_addrgen wbe_xlate wbe_hostwr \
      wbe_tracker wbe_complete wbe_north wbe_regs wbe_clocking
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Every kit cell that the RTL places by hand (clock muxes, dividers,
# synchronizers, clock gates, port gates) stays exactly as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*" *]

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/scad_wbe.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/paths.rpt

set cells [get_cells *]
set registers [all_registers -cells]
set macros [get_cells -filter "is_macro == true" *]
set summary [open $out_dir/summary.rpt w]
puts $summary "cells      [llength $cells]"
puts $summary "flops      [expr {[llength $registers] - [llength $macros]}]"
puts $summary "macros     [llength $macros]"
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
puts $summary "area       [format %.1f $area] um2"

# Flops by the unit instance that holds them.
set by_unit [dict create]
foreach register $registers {
  set unit [lindex [split [get_full_name $register] .] 0]
  dict incr by_unit [expr {[string match u_* $unit] ? $unit : "top"}]
}
puts $summary "\nflops and macros by unit"
dict for {unit count} [lsort -stride 2 $by_unit] {
  puts $summary [format "  %-14s %6d" $unit $count]
}

puts $summary "\nworst setup slack at register inputs, ps"
foreach clock [all_clocks] {
  set slacks [lmap pin [all_registers -clock $clock -data_pins] {get_property $pin slack_max}]
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
  puts $summary [format "  %-12s %s" [get_name $clock] $worst]
}
set slacks [lmap port [all_outputs] {get_property $port slack_max}]
puts $summary [format "  %-12s %s" outputs [tcl::mathfunc::min {*}$slacks]]

# The ten worst paths, with their depth in cells after the launch.
puts $summary "\nworst paths (slack ps, cells, start, end)"
set paths [open $out_dir/paths.rpt]
set depth 0
while {[gets $paths line] >= 0} {
  if {[regexp {^Endpoint (\S+), slack (\S+)} $line -> end slack]} {
    set depth -1
  } elseif {[regexp {^Startpoint (\S+),} $line -> start]} {
  } elseif {[string match "* -> *" $line]} {
    incr depth
  } elseif {[string match "*slack (*" $line]} {
    puts $summary [format "  %9.1f %4d  %s  %s" $slack $depth $start $end]
  }
}
close $paths
close $summary
