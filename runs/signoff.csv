name,figure,value
rr_core,bench_pass_cycles,1452
rr_core,cell_area_um2,7494.98
rr_core,core_area_um2,170584
rr_core,die_area_um2,174172
rr_core,excepted_endpoints,1338
rr_core,exceptions,10
rr_core,hold_slack_ns,0.008802
rr_core,max_delays_ns,6.74
rr_core,period_ns,0.7407
rr_core,power_mw,237.623
rr_core,setup_slack_ns,0.009735
rr_core,synth_cells,22836
rr_core,timed_endpoints,51024
rr_core,wire_length_um,674399
rr_core-eco,bench_pass_cycles,1452
rr_core-eco,cell_area_um2,7516.94
rr_core-eco,core_area_um2,170584
rr_core-eco,die_area_um2,174172
rr_core-eco,excepted_endpoints,1398
rr_core-eco,exceptions,10
rr_core-eco,hold_slack_ns,0.008693
rr_core-eco,max_delays_ns,6.74
rr_core-eco,period_ns,0.7407
rr_core-eco,power_mw,237.658
rr_core-eco,setup_slack_ns,0.007018
rr_core-eco,synth_cells,22930
rr_core-eco,timed_endpoints,51092
rr_core-eco,wire_length_um,678400
rr_core-spares,bench_pass_cycles,1452
rr_core-spares,cell_area_um2,7588.41
rr_core-spares,core_area_um2,170584
rr_core-spares,die_area_um2,174172
rr_core-spares,excepted_endpoints,1398
rr_core-spares,exceptions,10
rr_core-spares,hold_slack_ns,0.008691
rr_core-spares,max_delays_ns,6.74
rr_core-spares,period_ns,0.7407
rr_core-spares,power_mw,237.663
rr_core-spares,setup_slack_ns,0.005449
rr_core-spares,synth_cells,22930
rr_core-spares,timed_endpoints,51092
rr_core-spares,wire_length_um,678692
rr_core-stall,bench_pass_cycles,1452
rr_core-stall,cell_area_um2,7588.41
rr_core-stall,core_area_um2,170584
rr_core-stall,die_area_um2,174172
rr_core-stall,excepted_endpoints,1402
rr_core-stall,exceptions,10
rr_core-stall,hold_slack_ns,0.008811
rr_core-stall,max_delays_ns,6.74
rr_core-stall,period_ns,0.7407
rr_core-stall,power_mw,237.672
rr_core-stall,setup_slack_ns,0.006577
rr_core-stall,synth_cells,45626
rr_core-stall,timed_endpoints,51104
rr_core-stall,wire_length_um,679521
rr_tile,bench_pass_cycles,1452
rr_tile,cell_area_um2,4148.99
rr_tile,core_area_um2,6307.89
rr_tile,die_area_um2,6552.84
rr_tile,excepted_endpoints,0
rr_tile,exceptions,1
rr_tile,hold_slack_ns,0.009662
rr_tile,period_ns,0.7407
rr_tile,power_mw,7.18835
rr_tile,setup_slack_ns,0.022837
rr_tile,synth_cells,22778
rr_tile,timed_endpoints,20806
rr_tile,wire_length_um,154237
rr_tile-spares,bench_pass_cycles,1452
rr_tile-spares,cell_area_um2,4176.28
rr_tile-spares,core_area_um2,6307.89
rr_tile-spares,die_area_um2,6552.84
rr_tile-spares,excepted_endpoints,0
rr_tile-spares,exceptions,1
rr_tile-spares,hold_slack_ns,0.009121
rr_tile-spares,period_ns,0.7407
rr_tile-spares,power_mw,7.18873
rr_tile-spares,setup_slack_ns,0.031607
rr_tile-spares,synth_cells,22778
rr_tile-spares,timed_endpoints,20806
rr_tile-spares,wire_length_um,154396
