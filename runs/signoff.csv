name,figure,value
larch_bf,bench_instant_cycles,8
larch_bf,cell_area_um2,216033
larch_bf,core_area_um2,4.41216e+06
larch_bf,die_area_um2,4.58672e+06
larch_bf,excepted_endpoints,24
larch_bf,exceptions,12
larch_bf,hold_slack_ns,0.070216
larch_bf,max_delays_ns,5
larch_bf,period_ns,7.518
larch_bf,power_mw,97.1695
larch_bf,setup_slack_ns,0.509996
larch_bf,synth_cells,7372
larch_bf,timed_endpoints,10278
larch_bf,wire_length_um,1.27292e+06
larch_bf_150,bench_instant_cycles,8
larch_bf_150,cell_area_um2,217552
larch_bf_150,core_area_um2,4.41216e+06
larch_bf_150,die_area_um2,4.58672e+06
larch_bf_150,excepted_endpoints,24
larch_bf_150,exceptions,12
larch_bf_150,hold_slack_ns,0.102152
larch_bf_150,max_delays_ns,5
larch_bf_150,period_ns,6.666
larch_bf_150,power_mw,96.8424
larch_bf_150,setup_slack_ns,0.215373
larch_bf_150,synth_cells,7395
larch_bf_150,timed_endpoints,10283
larch_bf_150,wire_length_um,1.27527e+06
larch_bf_ar,bench_instant_cycles,8
larch_bf_ar,cell_area_um2,227098
larch_bf_ar,core_area_um2,4.41216e+06
larch_bf_ar,die_area_um2,4.58672e+06
larch_bf_ar,excepted_endpoints,32
larch_bf_ar,exceptions,12
larch_bf_ar,hold_slack_ns,0.054894
larch_bf_ar,max_delays_ns,5
larch_bf_ar,period_ns,7.518
larch_bf_ar,power_mw,73.3015
larch_bf_ar,setup_slack_ns,0.662712
larch_bf_ar,synth_cells,7541
larch_bf_ar,timed_endpoints,10342
larch_bf_ar,wire_length_um,1.31379e+06
larch_bf_b5,bench_instant_cycles,8
larch_bf_b5,cell_area_um2,228560
larch_bf_b5,core_area_um2,5.60367e+06
larch_bf_b5,die_area_um2,5.80021e+06
larch_bf_b5,excepted_endpoints,30
larch_bf_b5,exceptions,12
larch_bf_b5,hold_slack_ns,0.095071
larch_bf_b5,max_delays_ns,5
larch_bf_b5,period_ns,7.518
larch_bf_b5,power_mw,122.284
larch_bf_b5,setup_slack_ns,0.371784
larch_bf_b5,synth_cells,7540
larch_bf_b5,timed_endpoints,10432
larch_bf_b5,wire_length_um,1.39021e+06
larch_bf_eco1,bench_instant_cycles,8
larch_bf_eco1,cell_area_um2,216227
larch_bf_eco1,core_area_um2,4.41216e+06
larch_bf_eco1,die_area_um2,4.58672e+06
larch_bf_eco1,excepted_endpoints,24
larch_bf_eco1,exceptions,12
larch_bf_eco1,hold_slack_ns,0.070934
larch_bf_eco1,max_delays_ns,5
larch_bf_eco1,period_ns,7.518
larch_bf_eco1,power_mw,97.1838
larch_bf_eco1,setup_slack_ns,0.509831
larch_bf_eco1,synth_cells,7403
larch_bf_eco1,timed_endpoints,10283
larch_bf_eco1,wire_length_um,1.2822e+06
larch_bf_eco2,bench_instant_cycles,8
larch_bf_eco2,cell_area_um2,222088
larch_bf_eco2,core_area_um2,4.41216e+06
larch_bf_eco2,die_area_um2,4.58672e+06
larch_bf_eco2,excepted_endpoints,24
larch_bf_eco2,exceptions,12
larch_bf_eco2,hold_slack_ns,0.092638
larch_bf_eco2,max_delays_ns,5
larch_bf_eco2,period_ns,7.518
larch_bf_eco2,power_mw,97.3545
larch_bf_eco2,setup_slack_ns,0.393052
larch_bf_eco2,synth_cells,7421
larch_bf_eco2,timed_endpoints,10331
larch_bf_eco2,wire_length_um,1.28696e+06
larch_bf_lp,bench_instant_cycles,8
larch_bf_lp,cell_area_um2,225535
larch_bf_lp,core_area_um2,4.41216e+06
larch_bf_lp,die_area_um2,4.58672e+06
larch_bf_lp,excepted_endpoints,30
larch_bf_lp,exceptions,12
larch_bf_lp,hold_slack_ns,0.047238
larch_bf_lp,max_delays_ns,5
larch_bf_lp,period_ns,7.518
larch_bf_lp,power_mw,79.8318
larch_bf_lp,setup_slack_ns,0.329544
larch_bf_lp,synth_cells,7534
larch_bf_lp,timed_endpoints,10336
larch_bf_lp,wire_length_um,1.32537e+06
larch_bf_spare,bench_instant_cycles,8
larch_bf_spare,cell_area_um2,222088
larch_bf_spare,core_area_um2,4.41216e+06
larch_bf_spare,die_area_um2,4.58672e+06
larch_bf_spare,excepted_endpoints,24
larch_bf_spare,exceptions,12
larch_bf_spare,hold_slack_ns,0.092626
larch_bf_spare,max_delays_ns,5
larch_bf_spare,period_ns,7.518
larch_bf_spare,power_mw,97.3523
larch_bf_spare,setup_slack_ns,0.39312
larch_bf_spare,synth_cells,7405
larch_bf_spare,timed_endpoints,10331
larch_bf_spare,wire_length_um,1.28503e+06
larch_lane,bench_instant_cycles,8
larch_lane,cell_area_um2,286167
larch_lane,core_area_um2,781731
larch_lane,die_area_um2,901376
larch_lane,excepted_endpoints,140
larch_lane,exceptions,24
larch_lane,hold_slack_ns,0.058844
larch_lane,max_delays_ns,9
larch_lane,period_ns,7.518
larch_lane,power_mw,20.8037
larch_lane,setup_slack_ns,0.087767
larch_lane,synth_cells,15174
larch_lane,timed_endpoints,9919
larch_lane,wire_length_um,798798
larch_lane_150,bench_instant_cycles,8
larch_lane_150,cell_area_um2,285079
larch_lane_150,core_area_um2,781731
larch_lane_150,die_area_um2,901376
larch_lane_150,excepted_endpoints,140
larch_lane_150,exceptions,24
larch_lane_150,hold_slack_ns,0.094836
larch_lane_150,max_delays_ns,9
larch_lane_150,period_ns,6.666
larch_lane_150,power_mw,20.8033
larch_lane_150,setup_slack_ns,0.308838
larch_lane_150,synth_cells,14752
larch_lane_150,timed_endpoints,9919
larch_lane_150,wire_length_um,822335
larch_lane_ar,bench_instant_cycles,8
larch_lane_ar,cell_area_um2,270620
larch_lane_ar,core_area_um2,781731
larch_lane_ar,die_area_um2,901376
larch_lane_ar,excepted_endpoints,140
larch_lane_ar,exceptions,24
larch_lane_ar,hold_slack_ns,0.101386
larch_lane_ar,max_delays_ns,9
larch_lane_ar,period_ns,7.518
larch_lane_ar,power_mw,14.7192
larch_lane_ar,setup_slack_ns,0.081244
larch_lane_ar,synth_cells,12500
larch_lane_ar,timed_endpoints,10487
larch_lane_ar,wire_length_um,792944
larch_lane_b5,bench_instant_cycles,8
larch_lane_b5,cell_area_um2,367024
larch_lane_b5,core_area_um2,1.12626e+06
larch_lane_b5,die_area_um2,1.14177e+06
larch_lane_b5,excepted_endpoints,140
larch_lane_b5,exceptions,24
larch_lane_b5,hold_slack_ns,0.094876
larch_lane_b5,max_delays_ns,9
larch_lane_b5,period_ns,7.518
larch_lane_b5,power_mw,26.4668
larch_lane_b5,setup_slack_ns,0.095052
larch_lane_b5,synth_cells,19570
larch_lane_b5,timed_endpoints,12113
larch_lane_b5,wire_length_um,1.10754e+06
larch_lane_lp,bench_instant_cycles,8
larch_lane_lp,cell_area_um2,337168
larch_lane_lp,core_area_um2,781731
larch_lane_lp,die_area_um2,901376
larch_lane_lp,excepted_endpoints,140
larch_lane_lp,exceptions,24
larch_lane_lp,hold_slack_ns,0.104528
larch_lane_lp,max_delays_ns,9
larch_lane_lp,period_ns,7.518
larch_lane_lp,power_mw,16.324
larch_lane_lp,setup_slack_ns,0.062783
larch_lane_lp,synth_cells,17089
larch_lane_lp,timed_endpoints,12057
larch_lane_lp,wire_length_um,984701
