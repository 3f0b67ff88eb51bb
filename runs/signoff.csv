name,figure,value
bvct_top,bench_sweep_cycles,1560
bvct_top,cell_area_um2,227150
bvct_top,core_area_um2,1.43481e+06
bvct_top,die_area_um2,5.886e+06
bvct_top,excepted_endpoints,1320
bvct_top,exceptions,27
bvct_top,hold_slack_ns,0.060189
bvct_top,max_delays_ns,48.333
bvct_top,period_ns,8.333
bvct_top,power_mw,172.921
bvct_top,setup_slack_ns,1.63176
bvct_top,synth_cells,4932
bvct_top,timed_endpoints,14403
bvct_top,wire_length_um,1.13246e+06
bvct_top-eco,bench_sweep_cycles,1560
bvct_top-eco,cell_area_um2,227150
bvct_top-eco,core_area_um2,1.43481e+06
bvct_top-eco,die_area_um2,5.886e+06
bvct_top-eco,excepted_endpoints,1352
bvct_top-eco,exceptions,27
bvct_top-eco,hold_slack_ns,0.054227
bvct_top-eco,max_delays_ns,48.333
bvct_top-eco,period_ns,8.333
bvct_top-eco,power_mw,173.011
bvct_top-eco,setup_slack_ns,1.63217
bvct_top-eco,synth_cells,4961
bvct_top-eco,timed_endpoints,14459
bvct_top-eco,wire_length_um,1.14249e+06
bvct_trk,bench_sweep_cycles,1560
bvct_trk,cell_area_um2,305667
bvct_trk,core_area_um2,862529
bvct_trk,die_area_um2,1.0484e+06
bvct_trk,excepted_endpoints,0
bvct_trk,exceptions,3
bvct_trk,hold_slack_ns,0.087222
bvct_trk,period_ns,8.333
bvct_trk,power_mw,38.8019
bvct_trk,setup_slack_ns,0.971145
bvct_trk,synth_cells,11368
bvct_trk,timed_endpoints,15387
bvct_trk,wire_length_um,806533
