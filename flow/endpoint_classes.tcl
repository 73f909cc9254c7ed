source [file dirname [info script]]/corners.tcl

# A routed database timed with another grade's constraints, its failing
# endpoints counted by the kind of path that ends there.
load_stage $::env(CLASSES_DB) 1
read_spef $::env(CLASSES_SPEF)

# CLASSES
set reset_ports {core_rst_n mgmt_rst_n div_rst_n}
set macro_pattern {fakeram*}

proc on_macro {pin} {
  global macro_pattern
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [string match $macro_pattern [get_property $cell ref_name]]
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc path_class {path scene} {
  global reset_ports
  if {[string match shift_* $scene]} {
    return shift
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {[$start is_top_level_port] && [pin_name $start] in $reset_ports} {
    return resets
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return ports
  }
  if {[on_macro $start] || [on_macro $end]} {
    return "through a macro"
  }
  set launch_name [expr {$launch eq "NULL" || $launch eq "" ? "" : [get_name $launch]}]
  set capture_name [expr {$capture eq "NULL" || $capture eq "" ? "" : [get_name $capture]}]
  if {"mgmt_clk" in [list $launch_name $capture_name] && $launch_name ne $capture_name} {
    return "mgmt crossings"
  }
  if {$launch_name ne $capture_name} {
    return "core to divided and back"
  }
  if {$launch_name eq "core_clk"} {
    return "core internal"
  }
  return "$launch_name internal"
}

# REPORT
set out [open $::env(CLASSES_REPORT) w]
puts $out [format "%-11s %-5s %-26s %10s %8s  %s" scene check class "WNS (ps)" failing "worst endpoint"]
foreach {scene delay} {slow max fast min shift_slow max shift_fast min} {
  set_mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
  set paths [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set worst [dict create]
  set count [dict create]
  set worst_end [dict create]
  foreach path $paths {
    set class [path_class $path $scene]
    set slack [get_property $path slack]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
      dict set worst_end $class [pin_name [get_property $path endpoint]]
    }
  }
  if {[dict size $count] == 0} {
    puts $out [format "%-11s %-5s %-26s %10s %8d" $scene $delay none - 0]
  }
  foreach class [lsort [dict keys $count]] {
    puts $out [format "%-11s %-5s %-26s %10.1f %8d  %s" $scene $delay $class \
      [dict get $worst $class] [dict get $count $class] [dict get $worst_end $class]]
  }
}
set_mode func
close $out
puts [exec cat $::env(CLASSES_REPORT)]

report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > [file rootname $::env(CLASSES_REPORT)]_setup.rpt
