name,figure,value
trf_quadrant,bench_frame_cycles,16
trf_quadrant,bench_latency_cycles,30
trf_quadrant,cell_area_um2,178888
trf_quadrant,core_area_um2,269808
trf_quadrant,die_area_um2,280338
trf_quadrant,excepted_endpoints,0
trf_quadrant,exceptions,4
trf_quadrant,hold_slack_ns,0.008639
trf_quadrant,period_ns,9.259
trf_quadrant,power_mw,6.43469
trf_quadrant,setup_slack_ns,0.013969
trf_quadrant,synth_cells,16970
trf_quadrant,timed_endpoints,10932
trf_quadrant,wire_length_um,956571
