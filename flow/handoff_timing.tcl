set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/guards.tcl

# LIBRARIES
# A timing model is written with one corner loaded, because with several the
# fast model took the slow clock-to-output. The SRAM views have one corner.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners $::env(HANDOFF_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set files {}
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
  foreach master [list $staging_master $descriptor_master $translation_master $completion_master] {
    lappend files $lib_dir/$master.lib
  }
  foreach file $files {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}

# DESIGN AND CONSTRAINTS
# The extraction is read ahead of the SDC, so that the port budgets take
# their reference pins from arrivals on the routed wires.
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_checked_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# MODEL, REFERENCE PINS OR CHECK
set step $::env(HANDOFF_STEP)
if {$step eq "model"} {
  set name [file rootname [file tail $::env(HANDOFF_LIB)]]
  write_timing_model -library_name $name -cell_name $design_name $::env(HANDOFF_LIB)
  puts "handoff: wrote $::env(HANDOFF_LIB)"
} elseif {$step eq "reference_pins"} {
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "handoff: at_mean_arrival $clock gives no reference pin"
    }
    puts "reference pin: $clock [get_full_name [lindex $words [expr {$index + 1}]]]"
  }
} elseif {$step eq "check"} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
} else {
  error "handoff: unknown step $step"
}
