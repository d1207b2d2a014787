name,figure,value
lre_array,bench_cycles,12905
lre_array,bench_ranges_per_kcycle,1002
lre_array,cell_area_um2,6783.3
lre_array,core_area_um2,274830
lre_array,die_area_um2,277603
lre_array,excepted_endpoints,212
lre_array,exceptions,8
lre_array,hold_slack_ns,-0.088991
lre_array,max_delays_ns,11.2047
lre_array,period_ns,1.2047
lre_array,power_mw,340.87
lre_array,setup_slack_ns,-0.360043
lre_array,synth_cells,32776
lre_array,timed_endpoints,29092
lre_array,wire_length_um,1.33038e+06
lre_engine,bench_cycles,12907
lre_engine,bench_ranges_per_kcycle,1000
lre_engine,cell_area_um2,6037.16
lre_engine,core_area_um2,24559.7
lre_engine,die_area_um2,25530.2
lre_engine,excepted_endpoints,0
lre_engine,exceptions,2
lre_engine,hold_slack_ns,0.008588
lre_engine,period_ns,1.2047
lre_engine,power_mw,41.1461
lre_engine,setup_slack_ns,0.017189
lre_engine,synth_cells,38434
lre_engine,timed_endpoints,31784
lre_engine,wire_length_um,368697
