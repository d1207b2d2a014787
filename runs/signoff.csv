name,figure,value
lre_array,bench_cycles,12935
lre_array,bench_event_latency_cycles,23
lre_array,bench_one_range_frames_per_kcycle,333
lre_array,bench_one_range_frames_per_kcycle_spacing_1,333
lre_array,bench_one_range_frames_per_kcycle_spacing_2,333
lre_array,bench_one_range_frames_per_kcycle_spacing_3,333
lre_array,bench_one_range_frames_per_kcycle_spacing_4,250
lre_array,bench_one_range_frames_per_kcycle_spacing_5,198
lre_array,bench_one_range_frames_per_kcycle_spacing_6,166
lre_array,bench_one_range_frames_per_kcycle_spacing_7,142
lre_array,bench_one_range_frames_per_kcycle_spacing_8,125
lre_array,bench_ranges_per_kcycle,1000
lre_array,cell_area_um2,7940.33
lre_array,core_area_um2,274830
lre_array,die_area_um2,277603
lre_array,excepted_endpoints,212
lre_array,exceptions,8
lre_array,hold_slack_ns,-0.028171
lre_array,max_delays_ns,11.2047
lre_array,period_ns,1.2047
lre_array,power_mw,348.26
lre_array,setup_slack_ns,-0.140168
lre_array,synth_cells,34776
lre_array,timed_endpoints,35474
lre_array,wire_length_um,1.58048e+06
lre_engine,bench_cycles,12935
lre_engine,bench_event_latency_cycles,23
lre_engine,bench_one_range_frames_per_kcycle,333
lre_engine,bench_one_range_frames_per_kcycle_spacing_1,333
lre_engine,bench_one_range_frames_per_kcycle_spacing_2,333
lre_engine,bench_one_range_frames_per_kcycle_spacing_3,333
lre_engine,bench_one_range_frames_per_kcycle_spacing_4,250
lre_engine,bench_one_range_frames_per_kcycle_spacing_5,198
lre_engine,bench_one_range_frames_per_kcycle_spacing_6,166
lre_engine,bench_one_range_frames_per_kcycle_spacing_7,142
lre_engine,bench_one_range_frames_per_kcycle_spacing_8,125
lre_engine,bench_ranges_per_kcycle,1000
lre_engine,cell_area_um2,6423.13
lre_engine,core_area_um2,24559.7
lre_engine,die_area_um2,25530.2
lre_engine,excepted_endpoints,0
lre_engine,exceptions,2
lre_engine,hold_slack_ns,0.009439
lre_engine,period_ns,1.2047
lre_engine,power_mw,41.5503
lre_engine,setup_slack_ns,0.027313
lre_engine,synth_cells,41012
lre_engine,timed_endpoints,32950
lre_engine,wire_length_um,380321
lre_engine_eco,bench_cycles,12935
lre_engine_eco,bench_event_latency_cycles,23
lre_engine_eco,bench_one_range_frames_per_kcycle,333
lre_engine_eco,bench_one_range_frames_per_kcycle_spacing_1,333
lre_engine_eco,bench_one_range_frames_per_kcycle_spacing_2,333
lre_engine_eco,bench_one_range_frames_per_kcycle_spacing_3,333
lre_engine_eco,bench_one_range_frames_per_kcycle_spacing_4,250
lre_engine_eco,bench_one_range_frames_per_kcycle_spacing_5,198
lre_engine_eco,bench_one_range_frames_per_kcycle_spacing_6,166
lre_engine_eco,bench_one_range_frames_per_kcycle_spacing_7,142
lre_engine_eco,bench_one_range_frames_per_kcycle_spacing_8,125
lre_engine_eco,bench_ranges_per_kcycle,1000
lre_engine_eco,cell_area_um2,6424.24
lre_engine_eco,core_area_um2,24559.7
lre_engine_eco,die_area_um2,25530.2
lre_engine_eco,excepted_endpoints,0
lre_engine_eco,exceptions,2
lre_engine_eco,hold_slack_ns,0.008561
lre_engine_eco,period_ns,1.2047
lre_engine_eco,power_mw,41.6298
lre_engine_eco,setup_slack_ns,0.018689
lre_engine_eco,synth_cells,41012
lre_engine_eco,timed_endpoints,32950
lre_engine_eco,wire_length_um,380314
