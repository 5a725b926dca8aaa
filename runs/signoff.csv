name,figure,value
sunbird_ric,bench_cycles,10718
sunbird_ric,bench_cycles_per_sample,4
sunbird_ric,bench_idle_end_ns,71359.3
sunbird_ric,bench_idle_start_ns,66081.4
sunbird_ric,bench_latency_max_samples,256
sunbird_ric,bench_latency_min_samples,256
sunbird_ric,cell_area_um2,786711
sunbird_ric,core_area_um2,1.98088e+06
sunbird_ric,die_area_um2,2.02198e+06
sunbird_ric,excepted_endpoints,13490
sunbird_ric,exceptions,16
sunbird_ric,hold_slack_ns,0.094673
sunbird_ric,max_delays_ns,28.5714
sunbird_ric,period_ns,7.1428
sunbird_ric,power_mw,58.0543
sunbird_ric,setup_slack_ns,0.569893
sunbird_ric,synth_cells,36968
sunbird_ric,timed_endpoints,39405
sunbird_ric,wire_length_um,3.24688e+06
sunbird_ric-eco,bench_cycles,10718
sunbird_ric-eco,bench_cycles_per_sample,4
sunbird_ric-eco,bench_latency_max_samples,256
sunbird_ric-eco,bench_latency_min_samples,256
sunbird_ric-eco,cell_area_um2,789970
sunbird_ric-eco,core_area_um2,1.98088e+06
sunbird_ric-eco,die_area_um2,2.02198e+06
sunbird_ric-eco,excepted_endpoints,13490
sunbird_ric-eco,exceptions,16
sunbird_ric-eco,hold_slack_ns,0.071385
sunbird_ric-eco,max_delays_ns,28.5714
sunbird_ric-eco,period_ns,7.1428
sunbird_ric-eco,power_mw,58.4555
sunbird_ric-eco,setup_slack_ns,0.571703
sunbird_ric-eco,synth_cells,36968
sunbird_ric-eco,timed_endpoints,39399
sunbird_ric-eco,wire_length_um,3.27204e+06
