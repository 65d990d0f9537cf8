name,figure,value
jurmala_shp,bench_egress_words_per_kcycle,1000
jurmala_shp,cell_area_um2,15593.1
jurmala_shp,core_area_um2,43082.2
jurmala_shp,die_area_um2,44920.4
jurmala_shp,excepted_endpoints,327
jurmala_shp,exceptions,19
jurmala_shp,hold_slack_ns,0.00842
jurmala_shp,max_delays_ns,5.332
jurmala_shp,period_ns,1.2214
jurmala_shp,power_mw,57.143
jurmala_shp,setup_slack_ns,0.030706
jurmala_shp,synth_cells,91959
jurmala_shp,timed_endpoints,79759
jurmala_shp,wire_length_um,809472
