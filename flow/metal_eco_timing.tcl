source [file dirname [info script]]/corners.tcl

# METAL-ONLY STAGE: EXTRACTION AND TIMING
# The stage's database with its tree built, in all three modes, extracted
# once. The report lists the worst setup at SS and hold at FF through each
# spare cell that the change uses, in each mode.
load_stage $results_dir/14_metal_eco.odb 1
set reports_dir $results_dir/reports
file mkdir $reports_dir

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/14_metal_eco.spef
read_spef $results_dir/14_metal_eco.spef
report_stage 14

# CHANGED PATHS
# Each used spare cell's output pin, or the flop's D and QN pins, as a
# through point. Scan shift may leave a pin with no path, since the scan
# flops take SI there; in func every pin must have one, or the change would
# not be timed at all.
proc worst_through {mode corner delay pin} {
  set_mode $mode
  set paths [find_timing_paths -path_delay $delay -scenes [mode_scene $mode $corner] -through $pin \
    -group_path_count 1]
  set_mode func
  if {[llength $paths] == 0} {
    return [list - - -]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set report [open $reports_dir/14_changed_paths.rpt w]
puts $report [format "%-36s %-8s %-6s %-5s %9s  %s" pin mode corner check "slack ps" "start -> end"]
set untimed {}
foreach cell $::env(METAL_ECO_CELLS) {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} {
    error "metal eco timing: no cell $cell"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT" || [$mterm getName] eq "D"} {
      lappend pins $cell/[$mterm getName]
    }
  }
  foreach pin $pins {
    foreach mode [dict keys $mode_sdc] {
      foreach {corner delay check} {slow max setup fast min hold} {
        lassign [worst_through $mode $corner $delay [get_pins $pin]] slack start end
        if {$slack eq "-" && $mode eq "func"} {
          lappend untimed "$pin $mode $check"
        }
        puts $report [format "%-36s %-8s %-6s %-5s %9s  %s -> %s" $pin $mode \
          [expr {$corner eq "slow" ? "SS" : "FF"}] $check $slack $start $end]
      }
    }
  }
}
close $report
puts [exec cat $reports_dir/14_changed_paths.rpt]
if {[llength $untimed] > 0} {
  error "metal eco timing: no path through [join $untimed {, }]"
}
