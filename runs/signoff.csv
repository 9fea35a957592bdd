name,figure,value
tseq,bench_acquisition_end_ns,90174
tseq,bench_acquisition_start_ns,55174
tseq,bench_groups_per_cycle,1
tseq,bench_trigger_latency_cycles,8
tseq,cell_area_um2,910631
tseq,core_area_um2,3.152e+06
tseq,die_area_um2,3.24876e+06
tseq,excepted_endpoints,680
tseq,exceptions,19
tseq,hold_slack_ns,0.077549
tseq,max_delays_ns,7
tseq,period_ns,7
tseq,power_mw,203.651
tseq,setup_slack_ns,0.043688
tseq,synth_cells,34153
tseq,timed_endpoints,52351
tseq,wire_length_um,5.19522e+06
tseq-156,bench_acquisition_end_ns,87129.6
tseq-156,bench_acquisition_start_ns,55129.6
tseq-156,bench_groups_per_cycle,1
tseq-156,bench_trigger_latency_cycles,8
tseq-156,cell_area_um2,917774
tseq-156,core_area_um2,3.152e+06
tseq-156,die_area_um2,3.24876e+06
tseq-156,excepted_endpoints,680
tseq-156,exceptions,19
tseq-156,hold_slack_ns,0.072466
tseq-156,max_delays_ns,6.4
tseq-156,period_ns,6.4
tseq-156,power_mw,224.937
tseq-156,setup_slack_ns,0.090174
tseq-156,synth_cells,33345
tseq-156,timed_endpoints,52360
tseq-156,wire_length_um,5.55897e+06
tseq-d512,bench_acquisition_end_ns,90174
tseq-d512,bench_acquisition_start_ns,55174
tseq-d512,bench_groups_per_cycle,1
tseq-d512,bench_trigger_latency_cycles,8
tseq-d512,cell_area_um2,929940
tseq-d512,core_area_um2,3.50226e+06
tseq-d512,die_area_um2,3.60561e+06
tseq-d512,excepted_endpoints,680
tseq-d512,exceptions,19
tseq-d512,hold_slack_ns,0.074228
tseq-d512,max_delays_ns,7
tseq-d512,period_ns,7
tseq-d512,power_mw,212.504
tseq-d512,setup_slack_ns,0.089296
tseq-d512,synth_cells,33098
tseq-d512,timed_endpoints,54233
tseq-d512,wire_length_um,4.98851e+06
tseq-eco1,bench_acquisition_end_ns,90174
tseq-eco1,bench_acquisition_start_ns,55174
tseq-eco1,bench_groups_per_cycle,1
tseq-eco1,bench_trigger_latency_cycles,8
tseq-eco1,cell_area_um2,910631
tseq-eco1,core_area_um2,3.152e+06
tseq-eco1,die_area_um2,3.24876e+06
tseq-eco1,excepted_endpoints,680
tseq-eco1,exceptions,19
tseq-eco1,hold_slack_ns,0.077549
tseq-eco1,max_delays_ns,7
tseq-eco1,period_ns,7
tseq-eco1,power_mw,203.655
tseq-eco1,setup_slack_ns,0.043688
tseq-eco1,synth_cells,32913
tseq-eco1,timed_endpoints,52357
tseq-eco1,wire_length_um,5.19683e+06
