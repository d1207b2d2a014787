name,figure,value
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
