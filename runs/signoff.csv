name,figure,value
ncf,bench_cycles,12028
ncf,bench_out_samples_per_kcycle,1000
ncf,cell_area_um2,10630.1
ncf,core_area_um2,24623.1
ncf,die_area_um2,25600
ncf,excepted_endpoints,488
ncf,exceptions,16
ncf,hold_slack_ns,0.006122
ncf,max_delays_ns,3
ncf,period_ns,1
ncf,power_mw,61.472
ncf,setup_slack_ns,0.033382
ncf,synth_cells,70043
ncf,timed_endpoints,36129
ncf,wire_length_um,354637
