name,figure,value
sce_lane,bench_drain_cycles,206
sce_lane,cell_area_um2,4325.49
sce_lane,core_area_um2,6789.85
sce_lane,die_area_um2,6970.87
sce_lane,excepted_endpoints,12898
sce_lane,exceptions,19
sce_lane,hold_slack_ns,0.009673
sce_lane,max_delays_ns,6.226
sce_lane,period_ns,1.176
sce_lane,power_mw,4.02825
sce_lane,setup_slack_ns,0.006619
sce_lane,synth_cells,18468
sce_lane,timed_endpoints,22432
sce_lane,wire_length_um,226025
sce_top,bench_drain_cycles,206
sce_top,cell_area_um2,4436.84
sce_top,core_area_um2,80092.5
sce_top,die_area_um2,80092.5
sce_top,synth_cells,13750
sce_top,wire_length_um,453650
