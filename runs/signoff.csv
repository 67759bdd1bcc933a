name,figure,value
whitby_tile,bench_vectors_per_kcycle,1000
whitby_tile,bench_vectors_per_kcycle_swapping,800
whitby_tile,cell_area_um2,3673.9
whitby_tile,core_area_um2,5143.36
whitby_tile,die_area_um2,5168.09
whitby_tile,excepted_endpoints,0
whitby_tile,exceptions,2
whitby_tile,hold_slack_ns,0.006377
whitby_tile,period_ns,1
whitby_tile,power_mw,7.40013
whitby_tile,setup_slack_ns,0.005211
whitby_tile,synth_cells,20675
whitby_tile,timed_endpoints,17032
whitby_tile,wire_length_um,114764
whitby_top,bench_vectors_per_kcycle,1000
whitby_top,bench_vectors_per_kcycle_swapping,800
whitby_top,cell_area_um2,1799.33
whitby_top,core_area_um2,96905.3
whitby_top,die_area_um2,97410.1
whitby_top,excepted_endpoints,630
whitby_top,exceptions,8
whitby_top,hold_slack_ns,0.007466
whitby_top,max_delays_ns,1
whitby_top,period_ns,1
whitby_top,power_mw,121.841
whitby_top,setup_slack_ns,0.127655
whitby_top,synth_cells,6730
whitby_top,timed_endpoints,18861
whitby_top,wire_length_um,80022.9
