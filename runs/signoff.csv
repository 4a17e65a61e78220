name,figure,value
hdm_slice,bench_butterfly_lanes,2
hdm_slice,bench_frame_cycles,22576
hdm_slice,bench_gate_latency_cycles,2
hdm_slice,bench_spectrum_cycles,64
hdm_slice,bench_transform_from_ns,180930
hdm_slice,bench_transform_to_ns,319871
hdm_slice,cell_area_um2,206246
hdm_slice,core_area_um2,2.30657e+06
hdm_slice,die_area_um2,2.34313e+06
hdm_slice,excepted_endpoints,0
hdm_slice,exceptions,4
hdm_slice,hold_slack_ns,0.083653
hdm_slice,period_ns,9.615
hdm_slice,power_mw,53.7446
hdm_slice,setup_slack_ns,1.04671
hdm_slice,synth_cells,6310
hdm_slice,timed_endpoints,12202
hdm_slice,wire_length_um,1.19243e+06
hdm_top,bench_butterfly_lanes,2
hdm_top,bench_frame_cycles,22576
hdm_top,bench_gate_latency_cycles,2
hdm_top,bench_spectrum_cycles,64
hdm_top,bench_transform_from_ns,180930
hdm_top,bench_transform_to_ns,319871
hdm_top,cell_area_um2,363940
hdm_top,core_area_um2,1.19446e+07
hdm_top,die_area_um2,1.22475e+07
hdm_top,excepted_endpoints,7396
hdm_top,exceptions,20
hdm_top,frame_cycles_over_bound,-2424
hdm_top,hold_slack_ns,0.117584
hdm_top,max_delays_ns,9.6
hdm_top,period_ns,9.615
hdm_top,power_mw,236.802
hdm_top,release_frame_cycles,22576
hdm_top,release_lanes,2
hdm_top,setup_slack_ns,0.816976
hdm_top,synth_cells,13689
hdm_top,timed_endpoints,29255
hdm_top,wire_length_um,1.79733e+06
