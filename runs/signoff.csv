name,figure,value
kedougou_trf,bench_frame_cycles,16
kedougou_trf,bench_latency_cycles,30
kedougou_trf,cell_area_um2,276762
kedougou_trf,core_area_um2,7.87911e+06
kedougou_trf,die_area_um2,7.99737e+06
kedougou_trf,excepted_endpoints,3282
kedougou_trf,exceptions,10
kedougou_trf,hold_slack_ns,0.090475
kedougou_trf,max_delays_ns,49.259
kedougou_trf,period_ns,9.259
kedougou_trf,power_mw,167.927
kedougou_trf,setup_slack_ns,0.369934
kedougou_trf,synth_cells,15597
kedougou_trf,timed_endpoints,15352
kedougou_trf,wire_length_um,3.47836e+06
trf_quadrant,bench_frame_cycles,16
trf_quadrant,bench_latency_cycles,30
trf_quadrant,cell_area_um2,176367
trf_quadrant,core_area_um2,269808
trf_quadrant,die_area_um2,280338
trf_quadrant,excepted_endpoints,0
trf_quadrant,exceptions,4
trf_quadrant,hold_slack_ns,0.069788
trf_quadrant,period_ns,9.259
trf_quadrant,power_mw,6.30972
trf_quadrant,setup_slack_ns,0.056108
trf_quadrant,synth_cells,16959
trf_quadrant,timed_endpoints,10932
trf_quadrant,wire_length_um,885362
