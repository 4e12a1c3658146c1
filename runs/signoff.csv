name,figure,value
etc_tile,bench_cycles,39601
etc_tile,cell_area_um2,3252.21
etc_tile,core_area_um2,5097.9
etc_tile,die_area_um2,5430.9
etc_tile,excepted_endpoints,0
etc_tile,exceptions,1
etc_tile,hold_slack_ns,0.006993
etc_tile,period_ns,0.925
etc_tile,power_mw,4.94114
etc_tile,setup_slack_ns,0.014328
etc_tile,synth_cells,22189
etc_tile,timed_endpoints,12136
etc_tile,wire_length_um,82628.2
