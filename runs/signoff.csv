name,figure,value
etc_tile,bench_cycles,39601
etc_tile,cell_area_um2,3216.3
etc_tile,core_area_um2,5097.9
etc_tile,die_area_um2,5430.9
etc_tile,excepted_endpoints,0
etc_tile,exceptions,1
etc_tile,hold_slack_ns,0.005317
etc_tile,period_ns,0.925
etc_tile,power_mw,4.5301
etc_tile,setup_slack_ns,0.054422
etc_tile,synth_cells,22221
etc_tile,timed_endpoints,12136
etc_tile,wire_length_um,81687.2
etc_top,bench_cycles,39601
etc_top,bench_pixels_per_cycle,0.5077
etc_top,cell_area_um2,3823.59
etc_top,core_area_um2,93160.6
etc_top,die_area_um2,93582.5
etc_top,excepted_endpoints,460
etc_top,exceptions,9
etc_top,hold_slack_ns,0.004536
etc_top,max_delays_ns,5.925
etc_top,period_ns,0.925
etc_top,power_mw,61.8835
etc_top,setup_slack_ns,0.006242
etc_top,synth_cells,16872
etc_top,timed_endpoints,32678
etc_top,wire_length_um,531801
