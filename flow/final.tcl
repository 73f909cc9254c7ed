source [file dirname [info script]]/corners.tcl

load_stage $results_dir/10_detail_route.odb 1
set reports_dir $results_dir/reports
file mkdir $reports_dir

# FILL
# Plain fillers and decaps of every flavour, widest first, after routing, so
# that no wire has to step round them.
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
drt::check_drc -output_file $reports_dir/11_drc.rpt

save_stage 11_final

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/11_final.spef
read_spef $results_dir/11_final.spef
report_stage 11
