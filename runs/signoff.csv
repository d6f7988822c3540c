name,figure,value
sce_lane,bench_drain_cycles,206
sce_lane,cell_area_um2,4073.99
sce_lane,core_area_um2,6805.24
sce_lane,die_area_um2,6985.8
sce_lane,excepted_endpoints,10468
sce_lane,exceptions,21
sce_lane,hold_slack_ns,0.007595
sce_lane,max_delays_ns,6.226
sce_lane,period_ns,1.176
sce_lane,power_mw,3.91454
sce_lane,setup_slack_ns,0.005529
sce_lane,synth_cells,18524
sce_lane,timed_endpoints,22432
sce_lane,wire_length_um,223878
sce_top,bench_drain_cycles,206
sce_top,cell_area_um2,3276.59
sce_top,core_area_um2,76985.7
sce_top,die_area_um2,76985.7
sce_top,excepted_endpoints,1272
sce_top,exceptions,22
sce_top,hold_slack_ns,0.014208
sce_top,max_delays_ns,9.7948
sce_top,period_ns,1.176
sce_top,power_mw,97.475
sce_top,setup_slack_ns,0.029653
sce_top,synth_cells,13836
sce_top,timed_endpoints,33196
sce_top,wire_length_um,484204
