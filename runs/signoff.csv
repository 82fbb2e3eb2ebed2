name,figure,value
gfec,bench_cycles_per_sample,56
gfec,bench_mbist_cycles,21010
gfec,bench_train_end_ns,1.89854e+06
gfec,bench_train_start_ns,1.58296e+06
gfec,cell_area_um2,880169
gfec,core_area_um2,2.34264e+06
gfec,die_area_um2,5.16098e+06
gfec,excepted_endpoints,2193
gfec,exceptions,23
gfec,hold_slack_ns,-0.382907
gfec,max_delays_ns,8.72
gfec,multicycles,74
gfec,period_ns,8.72
gfec,power_mw,88.4298
gfec,setup_slack_ns,-48.8344
gfec,synth_cells,96438
gfec,timed_endpoints,90695
gfec,wire_length_um,3.14273e+06
