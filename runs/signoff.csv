name,figure,value
jurmala_shp,bench_egress_words_per_kcycle,1000
jurmala_shp,cell_area_um2,15512.8
jurmala_shp,core_area_um2,43082.2
jurmala_shp,die_area_um2,44920.4
jurmala_shp,excepted_endpoints,333
jurmala_shp,exceptions,19
jurmala_shp,hold_slack_ns,0.00872
jurmala_shp,max_delays_ns,5.332
jurmala_shp,period_ns,1.2214
jurmala_shp,power_mw,56.7942
jurmala_shp,setup_slack_ns,0.07742
jurmala_shp,synth_cells,91290
jurmala_shp,timed_endpoints,79678
jurmala_shp,wire_length_um,785716
