name,figure,value
ncf,bench_cycles,12028
ncf,bench_out_samples_per_kcycle,1000
ncf,cell_area_um2,11288.4
ncf,core_area_um2,25950.6
ncf,die_area_um2,26896
ncf,excepted_endpoints,488
ncf,exceptions,16
ncf,hold_slack_ns,0.003701
ncf,max_delays_ns,3
ncf,period_ns,1
ncf,power_mw,62.4447
ncf,setup_slack_ns,0.098594
ncf,synth_cells,76803
ncf,timed_endpoints,38119
ncf,wire_length_um,389252
