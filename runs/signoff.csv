name,figure,value
kedougou_trf,bench_frame_cycles,16
kedougou_trf,bench_latency_cycles,31
kedougou_trf,cell_area_um2,294781
kedougou_trf,core_area_um2,7.88011e+06
kedougou_trf,die_area_um2,7.99838e+06
kedougou_trf,excepted_endpoints,3378
kedougou_trf,exceptions,10
kedougou_trf,hold_slack_ns,0.107897
kedougou_trf,max_delays_ns,49.259
kedougou_trf,period_ns,9.259
kedougou_trf,power_mw,123.997
kedougou_trf,setup_slack_ns,0.444927
kedougou_trf,synth_cells,16936
kedougou_trf,timed_endpoints,16985
kedougou_trf,wire_length_um,3.62242e+06
trf_quadrant,bench_frame_cycles,16
trf_quadrant,bench_latency_cycles,31
trf_quadrant,cell_area_um2,178098
trf_quadrant,core_area_um2,269808
trf_quadrant,die_area_um2,280338
trf_quadrant,excepted_endpoints,0
trf_quadrant,exceptions,4
trf_quadrant,hold_slack_ns,0.079973
trf_quadrant,period_ns,9.259
trf_quadrant,power_mw,6.38437
trf_quadrant,setup_slack_ns,0.048484
trf_quadrant,synth_cells,16952
trf_quadrant,timed_endpoints,10986
trf_quadrant,wire_length_um,887889
