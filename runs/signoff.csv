name,figure,value
ncf,bench_cycles,12028
ncf,bench_out_samples_per_kcycle,1000
ncf,cell_area_um2,10672
ncf,core_area_um2,24314.6
ncf,die_area_um2,24964
ncf,excepted_endpoints,488
ncf,exceptions,16
ncf,hold_slack_ns,0.006331
ncf,max_delays_ns,3
ncf,period_ns,1
ncf,power_mw,58.9247
ncf,setup_slack_ns,0.048326
ncf,synth_cells,78726
ncf,timed_endpoints,38593
ncf,wire_length_um,398418
ncf-cr2,bench_cycles,12028
ncf-cr2,bench_out_samples_per_kcycle,1000
ncf-cr2,cell_area_um2,10651.7
ncf-cr2,core_area_um2,24314.6
ncf-cr2,die_area_um2,24964
ncf-cr2,excepted_endpoints,488
ncf-cr2,exceptions,16
ncf-cr2,hold_slack_ns,0.006773
ncf-cr2,max_delays_ns,3
ncf-cr2,period_ns,1
ncf-cr2,power_mw,58.8601
ncf-cr2,setup_slack_ns,0.028913
ncf-cr2,synth_cells,78726
ncf-cr2,timed_endpoints,38593
ncf-cr2,wire_length_um,395035
