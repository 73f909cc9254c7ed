name,figure,value
scad_wbe,bench_cycles_per_chunk,7.986
scad_wbe,bench_interleaved_cycles_per_chunk,8.75
scad_wbe,cell_area_um2,9664.38
scad_wbe,core_area_um2,31022.4
scad_wbe,die_area_um2,32594.2
scad_wbe,excepted_endpoints,214
scad_wbe,exceptions,15
scad_wbe,hold_slack_ns,0.004989
scad_wbe,max_delays_ns,17.6667
scad_wbe,period_ns,0.888889
scad_wbe,power_mw,71.0504
scad_wbe,setup_slack_ns,0.060805
scad_wbe,synth_cells,50589
scad_wbe,timed_endpoints,61424
scad_wbe,wire_length_um,407393
scad_wbe_1g25,bench_cycles_per_chunk,7.986
scad_wbe_1g25,bench_interleaved_cycles_per_chunk,8.844
scad_wbe_1g25,cell_area_um2,10405.1
scad_wbe_1g25,core_area_um2,31022.4
scad_wbe_1g25,die_area_um2,32594.2
scad_wbe_1g25,excepted_endpoints,322
scad_wbe_1g25,exceptions,15
scad_wbe_1g25,hold_slack_ns,0.00323
scad_wbe_1g25,max_delays_ns,17.4
scad_wbe_1g25,period_ns,0.8
scad_wbe_1g25,power_mw,76.5176
scad_wbe_1g25,setup_slack_ns,0.022457
scad_wbe_1g25,synth_cells,55121
scad_wbe_1g25,timed_endpoints,64084
scad_wbe_1g25,wire_length_um,443621
scad_wbe_1g25_r21,bench_cycles_per_chunk,7.986
scad_wbe_1g25_r21,bench_interleaved_cycles_per_chunk,8.844
scad_wbe_1g25_r21,cell_area_um2,10405.1
scad_wbe_1g25_r21,core_area_um2,31022.4
scad_wbe_1g25_r21,die_area_um2,32594.2
scad_wbe_1g25_r21,excepted_endpoints,346
scad_wbe_1g25_r21,exceptions,19
scad_wbe_1g25_r21,hold_slack_ns,0.00323
scad_wbe_1g25_r21,max_delays_ns,17.4
scad_wbe_1g25_r21,period_ns,0.8
scad_wbe_1g25_r21,power_mw,76.5176
scad_wbe_1g25_r21,setup_slack_ns,0.022457
scad_wbe_1g25_r21,synth_cells,55121
scad_wbe_1g25_r21,timed_endpoints,96126
scad_wbe_1g25_r21,wire_length_um,443621
scad_wbe_1g25_r32,bench_cycles_per_chunk,7.986
scad_wbe_1g25_r32,bench_interleaved_cycles_per_chunk,8.844
scad_wbe_1g25_r32,cell_area_um2,10453.7
scad_wbe_1g25_r32,core_area_um2,31022.4
scad_wbe_1g25_r32,die_area_um2,32594.2
scad_wbe_1g25_r32,excepted_endpoints,360
scad_wbe_1g25_r32,exceptions,21
scad_wbe_1g25_r32,hold_slack_ns,0.005183
scad_wbe_1g25_r32,max_delays_ns,17.4
scad_wbe_1g25_r32,period_ns,0.8
scad_wbe_1g25_r32,power_mw,76.3134
scad_wbe_1g25_r32,setup_slack_ns,0.039191
scad_wbe_1g25_r32,synth_cells,55784
scad_wbe_1g25_r32,timed_endpoints,96246
scad_wbe_1g25_r32,wire_length_um,444089
scad_wbe_compact,bench_cycles_per_chunk,7.986
scad_wbe_compact,bench_interleaved_cycles_per_chunk,8.75
scad_wbe_compact,cell_area_um2,9701.23
scad_wbe_compact,core_area_um2,26244.2
scad_wbe_compact,die_area_um2,27691.5
scad_wbe_compact,excepted_endpoints,346
scad_wbe_compact,exceptions,19
scad_wbe_compact,hold_slack_ns,0.004715
scad_wbe_compact,max_delays_ns,17.6667
scad_wbe_compact,period_ns,0.888889
scad_wbe_compact,power_mw,70.6314
scad_wbe_compact,setup_slack_ns,0.028262
scad_wbe_compact,synth_cells,51062
scad_wbe_compact,timed_endpoints,92682
scad_wbe_compact,wire_length_um,446246
scad_wbe_compact_r32,bench_cycles_per_chunk,7.986
scad_wbe_compact_r32,bench_interleaved_cycles_per_chunk,8.75
scad_wbe_compact_r32,cell_area_um2,9865.6
scad_wbe_compact_r32,core_area_um2,26244.2
scad_wbe_compact_r32,die_area_um2,27691.5
scad_wbe_compact_r32,excepted_endpoints,360
scad_wbe_compact_r32,exceptions,21
scad_wbe_compact_r32,hold_slack_ns,0.005211
scad_wbe_compact_r32,max_delays_ns,17.6667
scad_wbe_compact_r32,period_ns,0.888889
scad_wbe_compact_r32,power_mw,70.7213
scad_wbe_compact_r32,setup_slack_ns,0.008013
scad_wbe_compact_r32,synth_cells,51325
scad_wbe_compact_r32,timed_endpoints,92802
scad_wbe_compact_r32,wire_length_um,451060
scad_wbe_eco,bench_cycles_per_chunk,7.986
scad_wbe_eco,bench_interleaved_cycles_per_chunk,8.75
scad_wbe_eco,cell_area_um2,9814.25
scad_wbe_eco,core_area_um2,31022.4
scad_wbe_eco,die_area_um2,32594.2
scad_wbe_eco,excepted_endpoints,322
scad_wbe_eco,exceptions,15
scad_wbe_eco,hold_slack_ns,0.005278
scad_wbe_eco,max_delays_ns,17.6667
scad_wbe_eco,period_ns,0.888889
scad_wbe_eco,power_mw,71.1899
scad_wbe_eco,setup_slack_ns,0.06148
scad_wbe_eco,synth_cells,51062
scad_wbe_eco,timed_endpoints,61788
scad_wbe_eco,wire_length_um,427365
scad_wbe_r21,bench_cycles_per_chunk,7.986
scad_wbe_r21,bench_interleaved_cycles_per_chunk,8.75
scad_wbe_r21,cell_area_um2,9814.59
scad_wbe_r21,core_area_um2,31022.4
scad_wbe_r21,die_area_um2,32594.2
scad_wbe_r21,excepted_endpoints,346
scad_wbe_r21,exceptions,19
scad_wbe_r21,hold_slack_ns,0.005276
scad_wbe_r21,max_delays_ns,17.6667
scad_wbe_r21,period_ns,0.888889
scad_wbe_r21,power_mw,71.1887
scad_wbe_r21,setup_slack_ns,0.059728
scad_wbe_r21,synth_cells,51062
scad_wbe_r21,timed_endpoints,92682
scad_wbe_r21,wire_length_um,427201
scad_wbe_r31,bench_cycles_per_chunk,7.986
scad_wbe_r31,bench_interleaved_cycles_per_chunk,8.762
scad_wbe_r31,cell_area_um2,9814.59
scad_wbe_r31,core_area_um2,31022.4
scad_wbe_r31,die_area_um2,32594.2
scad_wbe_r31,excepted_endpoints,346
scad_wbe_r31,exceptions,19
scad_wbe_r31,hold_slack_ns,0.005276
scad_wbe_r31,max_delays_ns,17.6667
scad_wbe_r31,period_ns,0.888889
scad_wbe_r31,power_mw,71.1434
scad_wbe_r31,setup_slack_ns,0.059728
scad_wbe_r31,synth_cells,51150
scad_wbe_r31,timed_endpoints,92685
scad_wbe_r31,wire_length_um,427665
scad_wbe_r32,bench_cycles_per_chunk,7.986
scad_wbe_r32,bench_interleaved_cycles_per_chunk,8.762
scad_wbe_r32,cell_area_um2,9928.09
scad_wbe_r32,core_area_um2,31022.4
scad_wbe_r32,die_area_um2,32594.2
scad_wbe_r32,excepted_endpoints,360
scad_wbe_r32,exceptions,21
scad_wbe_r32,hold_slack_ns,0.004952
scad_wbe_r32,max_delays_ns,17.6667
scad_wbe_r32,period_ns,0.888889
scad_wbe_r32,power_mw,70.513
scad_wbe_r32,setup_slack_ns,0.029683
scad_wbe_r32,synth_cells,51193
scad_wbe_r32,timed_endpoints,92808
scad_wbe_r32,wire_length_um,430794
