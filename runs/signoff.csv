name,figure,value
ncf,bench_cycles,12028
ncf,bench_out_samples_per_kcycle,1000
ncf,cell_area_um2,12173.9
ncf,core_area_um2,26982.6
ncf,die_area_um2,27556
ncf,excepted_endpoints,488
ncf,exceptions,16
ncf,hold_slack_ns,0.000466
ncf,max_delays_ns,3
ncf,period_ns,1
ncf,power_mw,64.9092
ncf,setup_slack_ns,0.025097
ncf,synth_cells,82521
ncf,timed_endpoints,38593
ncf,wire_length_um,430192
