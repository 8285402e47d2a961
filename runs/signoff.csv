name,figure,value
dcu_channel,bench_peak_samples_per_cycle,4
dcu_channel,bench_samples_per_cycle,3.9073
dcu_channel,cell_area_um2,3344.46
dcu_channel,core_area_um2,9306.65
dcu_channel,die_area_um2,9536.69
dcu_channel,excepted_endpoints,910
dcu_channel,exceptions,7
dcu_channel,hold_slack_ns,0.006254
dcu_channel,max_delays_ns,11.2389
dcu_channel,period_ns,0.8889
dcu_channel,power_mw,57.2388
dcu_channel,setup_slack_ns,0.039246
dcu_channel,synth_cells,19030
dcu_channel,timed_endpoints,19790
dcu_channel,wire_length_um,123542
dcu_top,bench_peak_samples_per_cycle,4
dcu_top,bench_samples_per_cycle,3.9073
dcu_top,cell_area_um2,1066.83
dcu_top,core_area_um2,89994.4
dcu_top,die_area_um2,90727.8
dcu_top,excepted_endpoints,416
dcu_top,exceptions,6
dcu_top,hold_slack_ns,0.004741
dcu_top,max_delays_ns,10.8889
dcu_top,period_ns,0.8889
dcu_top,power_mw,270.004
dcu_top,setup_slack_ns,0.099398
dcu_top,synth_cells,5328
dcu_top,timed_endpoints,7544
dcu_top,wire_length_um,152303
