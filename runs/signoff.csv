name,figure,value
sunbird_ric,bench_cycles,10718
sunbird_ric,bench_cycles_per_sample,4
sunbird_ric,bench_idle_end_ns,71359.3
sunbird_ric,bench_idle_start_ns,66081.4
sunbird_ric,bench_latency_max_samples,256
sunbird_ric,bench_latency_min_samples,256
sunbird_ric,cell_area_um2,708373
sunbird_ric,core_area_um2,1.98088e+06
sunbird_ric,die_area_um2,2.02198e+06
sunbird_ric,excepted_endpoints,11802
sunbird_ric,exceptions,16
sunbird_ric,hold_slack_ns,0.00745
sunbird_ric,max_delays_ns,28.5714
sunbird_ric,period_ns,7.1428
sunbird_ric,power_mw,56.623
sunbird_ric,setup_slack_ns,1.0735
sunbird_ric,synth_cells,33262
sunbird_ric,timed_endpoints,34565
sunbird_ric,wire_length_um,2.93037e+06
sunbird_ric-160,bench_cycles,10718
sunbird_ric-160,bench_cycles_per_sample,4
sunbird_ric-160,bench_idle_end_ns,62446.9
sunbird_ric-160,bench_idle_start_ns,57828.1
sunbird_ric-160,bench_latency_max_samples,256
sunbird_ric-160,bench_latency_min_samples,256
sunbird_ric-160,cell_area_um2,708373
sunbird_ric-160,core_area_um2,1.98088e+06
sunbird_ric-160,die_area_um2,2.02198e+06
sunbird_ric-160,excepted_endpoints,11802
sunbird_ric-160,exceptions,16
sunbird_ric-160,hold_slack_ns,0.00745
sunbird_ric-160,max_delays_ns,28.125
sunbird_ric-160,period_ns,6.25
sunbird_ric-160,power_mw,64.6412
sunbird_ric-160,setup_slack_ns,0.180698
sunbird_ric-160,synth_cells,33262
sunbird_ric-160,timed_endpoints,34565
sunbird_ric-160,wire_length_um,2.93037e+06
