set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(PNR_GRADE_SETTINGS)]} {
  source $::env(PNR_GRADE_SETTINGS)
}
source $::env(PNR_HOOKS)
source $flow_dir/guards.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir [expr {[info exists ::env(PNR_RESULTS)] ? $::env(PNR_RESULTS) : "build/pnr"}]
set netlist [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/synth/scad_wbe.v"}]
set sdc_file [expr {[info exists ::env(PNR_SDC)] ? $::env(PNR_SDC) : "constraints/func.sdc"}]
set shift_sdc [expr {[info exists ::env(PNR_SHIFT_SDC)] ? $::env(PNR_SHIFT_SDC) : "constraints/shift.sdc"}]
file mkdir $results_dir

# LIBRARIES
# Slow corner only: placement times at SS, and hold is left to the clock tree stage.
set lib_dir $platform_dir/lib/NLDM
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] {
      read_liberty $file
    }
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach master [list $staging_master $descriptor_master $translation_master $completion_master] {
  read_liberty $lib_dir/$master.lib
}

proc read_lefs {} {
  global platform_dir staging_master descriptor_master translation_master completion_master
  set lef_dir $platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master [list $staging_master $descriptor_master $translation_master $completion_master] {
    read_lef $lef_dir/$master.lef
  }
}

proc read_constraints {} {
  global sdc_file flow_dir
  read_checked_sdc $sdc_file
  source $flow_dir/check_clocks.tcl
}

proc load_stage {name} {
  global results_dir platform_dir signal_layers clock_layers dont_use_cells
  read_db $results_dir/$name.odb
  read_constraints
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
  write_verilog $results_dir/$name.v
}

proc block_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
