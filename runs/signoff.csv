name,figure,value
fre_lane,bench_steady_from_ns,42751
fre_lane,bench_steady_to_ns,86436
fre_lane,bench_tile_cycles,16384
fre_lane,cell_area_um2,3439.82
fre_lane,core_area_um2,37263
fre_lane,die_area_um2,37263
fre_lane,excepted_endpoints,0
fre_lane,exceptions,3
fre_lane,hold_slack_ns,0.014302
fre_lane,period_ns,0.8889
fre_lane,power_mw,63.2069
fre_lane,setup_slack_ns,0.003211
fre_lane,synth_cells,19711
fre_lane,timed_endpoints,21541
fre_lane,wire_length_um,284710
