name,figure,value
bvct_top,bench_sweep_cycles,1560
bvct_top,cell_area_um2,237637
bvct_top,core_area_um2,1.43481e+06
bvct_top,die_area_um2,5.886e+06
bvct_top,excepted_endpoints,1398
bvct_top,exceptions,27
bvct_top,hold_slack_ns,0.08172
bvct_top,max_delays_ns,48.333
bvct_top,period_ns,8.333
bvct_top,power_mw,152.172
bvct_top,setup_slack_ns,1.47202
bvct_top,synth_cells,5248
bvct_top,timed_endpoints,14680
bvct_top,wire_length_um,1.17408e+06
bvct_top_140,bench_sweep_cycles,1560
bvct_top_140,cell_area_um2,237637
bvct_top_140,core_area_um2,1.43481e+06
bvct_top_140,die_area_um2,5.886e+06
bvct_top_140,excepted_endpoints,1398
bvct_top_140,exceptions,27
bvct_top_140,hold_slack_ns,0.08172
bvct_top_140,max_delays_ns,47.142
bvct_top_140,period_ns,7.142
bvct_top_140,power_mw,177.081
bvct_top_140,setup_slack_ns,0.281018
bvct_top_140,synth_cells,5248
bvct_top_140,timed_endpoints,14680
bvct_top_140,wire_length_um,1.17408e+06
bvct_top_eco,bench_sweep_cycles,1560
bvct_top_eco,cell_area_um2,239005
bvct_top_eco,core_area_um2,1.43481e+06
bvct_top_eco,die_area_um2,5.886e+06
bvct_top_eco,excepted_endpoints,1432
bvct_top_eco,exceptions,27
bvct_top_eco,hold_slack_ns,0.062938
bvct_top_eco,max_delays_ns,48.333
bvct_top_eco,period_ns,8.333
bvct_top_eco,power_mw,152.366
bvct_top_eco,setup_slack_ns,1.25337
bvct_top_eco,synth_cells,5312
bvct_top_eco,timed_endpoints,14805
bvct_top_eco,wire_length_um,1.18917e+06
bvct_top_eco_140,bench_sweep_cycles,1560
bvct_top_eco_140,cell_area_um2,239005
bvct_top_eco_140,core_area_um2,1.43481e+06
bvct_top_eco_140,die_area_um2,5.886e+06
bvct_top_eco_140,excepted_endpoints,1432
bvct_top_eco_140,exceptions,27
bvct_top_eco_140,hold_slack_ns,0.062938
bvct_top_eco_140,max_delays_ns,47.142
bvct_top_eco_140,period_ns,7.142
bvct_top_eco_140,power_mw,177.309
bvct_top_eco_140,setup_slack_ns,0.258324
bvct_top_eco_140,synth_cells,5312
bvct_top_eco_140,timed_endpoints,14805
bvct_top_eco_140,wire_length_um,1.18917e+06
bvct_trk,bench_sweep_cycles,1560
bvct_trk,cell_area_um2,315023
bvct_trk,core_area_um2,862529
bvct_trk,die_area_um2,1.0484e+06
bvct_trk,excepted_endpoints,0
bvct_trk,exceptions,3
bvct_trk,hold_slack_ns,0.080549
bvct_trk,period_ns,8.333
bvct_trk,power_mw,33.7204
bvct_trk,setup_slack_ns,0.771958
bvct_trk,synth_cells,12306
bvct_trk,timed_endpoints,15443
bvct_trk,wire_length_um,845189
bvct_trk_140,bench_sweep_cycles,1560
bvct_trk_140,cell_area_um2,315023
bvct_trk_140,core_area_um2,862529
bvct_trk_140,die_area_um2,1.0484e+06
bvct_trk_140,excepted_endpoints,0
bvct_trk_140,exceptions,3
bvct_trk_140,hold_slack_ns,0.080549
bvct_trk_140,period_ns,7.142
bvct_trk_140,power_mw,39.2401
bvct_trk_140,setup_slack_ns,0.231661
bvct_trk_140,synth_cells,12306
bvct_trk_140,timed_endpoints,15443
bvct_trk_140,wire_length_um,845189
