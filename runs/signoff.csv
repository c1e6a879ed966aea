name,figure,value
fre_combine,bench_steady_from_ns,42752
fre_combine,bench_steady_to_ns,86437
fre_combine,bench_tile_cycles,16384
fre_combine,cell_area_um2,2980.66
fre_combine,core_area_um2,18930.8
fre_combine,die_area_um2,18930.8
fre_combine,excepted_endpoints,0
fre_combine,exceptions,3
fre_combine,hold_slack_ns,0.012787
fre_combine,period_ns,0.8889
fre_combine,power_mw,29.5618
fre_combine,setup_slack_ns,0.01677
fre_combine,synth_cells,16670
fre_combine,timed_endpoints,19910
fre_combine,wire_length_um,160309
fre_lane,bench_steady_from_ns,42752
fre_lane,bench_steady_to_ns,86437
fre_lane,bench_tile_cycles,16384
fre_lane,cell_area_um2,3448.53
fre_lane,core_area_um2,37263
fre_lane,die_area_um2,37263
fre_lane,excepted_endpoints,0
fre_lane,exceptions,3
fre_lane,hold_slack_ns,0.011241
fre_lane,period_ns,0.8889
fre_lane,power_mw,63.1662
fre_lane,setup_slack_ns,0.014208
fre_lane,synth_cells,19711
fre_lane,timed_endpoints,21541
fre_lane,wire_length_um,293911
fre_top,bench_steady_from_ns,42752
fre_top,bench_steady_to_ns,86437
fre_top,bench_tile_cycles,16384
fre_top,cell_area_um2,3326.35
fre_top,core_area_um2,235607
fre_top,die_area_um2,235607
fre_top,excepted_endpoints,662
fre_top,exceptions,8
fre_top,hold_slack_ns,0.002201
fre_top,max_delays_ns,0.8889
fre_top,multicycles,1
fre_top,period_ns,0.8889
fre_top,power_mw,287.873
fre_top,setup_slack_ns,0.043681
fre_top,synth_cells,11014
fre_top,timed_endpoints,30181
fre_top,wire_length_um,453651
