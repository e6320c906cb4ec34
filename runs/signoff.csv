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
larch_bf,power_mw,96.4754
larch_bf,setup_slack_ns,0.509996
larch_bf,synth_cells,7372
larch_bf,timed_endpoints,10278
larch_bf,wire_length_um,1.27292e+06
larch_lane,bench_instant_cycles,8
larch_lane,cell_area_um2,286167
larch_lane,core_area_um2,781731
larch_lane,die_area_um2,901376
larch_lane,excepted_endpoints,140
larch_lane,exceptions,24
larch_lane,hold_slack_ns,0.058844
larch_lane,max_delays_ns,9
larch_lane,period_ns,7.518
larch_lane,power_mw,20.8169
larch_lane,setup_slack_ns,0.087767
larch_lane,synth_cells,15174
larch_lane,timed_endpoints,9919
larch_lane,wire_length_um,798798
