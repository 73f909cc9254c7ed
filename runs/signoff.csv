name,figure,value
scad_wbe,bench_cycles_per_chunk,7.986
scad_wbe,bench_interleaved_cycles_per_chunk,8.75
scad_wbe,cell_area_um2,10003.8
scad_wbe,core_area_um2,31022.4
scad_wbe,die_area_um2,32594.2
scad_wbe,excepted_endpoints,322
scad_wbe,exceptions,15
scad_wbe,hold_slack_ns,0.00508
scad_wbe,max_delays_ns,17.6667
scad_wbe,period_ns,0.888889
scad_wbe,power_mw,71.2518
scad_wbe,setup_slack_ns,0.04272
scad_wbe,synth_cells,51062
scad_wbe,timed_endpoints,61788
scad_wbe,wire_length_um,465456
