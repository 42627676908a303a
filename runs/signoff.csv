name,figure,value
rr_tile,bench_pass_cycles,1452
rr_tile,cell_area_um2,4197.06
rr_tile,core_area_um2,6992.71
rr_tile,die_area_um2,7250.49
rr_tile,excepted_endpoints,0
rr_tile,exceptions,1
rr_tile,hold_slack_ns,0.009662
rr_tile,period_ns,0.7407
rr_tile,power_mw,7.53503
rr_tile,setup_slack_ns,0.022837
rr_tile,synth_cells,22778
rr_tile,timed_endpoints,20806
rr_tile,wire_length_um,163431
