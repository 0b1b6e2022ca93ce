name,figure,value
rdt,bench_latency_cycles,11
rdt,bench_samples_per_cycle,2
rdt,cell_area_um2,443560
rdt,core_area_um2,5.95971e+06
rdt,die_area_um2,6.08913e+06
rdt,excepted_endpoints,1792
rdt,exceptions,12
rdt,hold_slack_ns,0.096296
rdt,max_delays_ns,11.764
rdt,period_ns,11.764
rdt,power_mw,174.116
rdt,setup_slack_ns,0.558657
rdt,synth_cells,31070
rdt,timed_endpoints,23114
rdt,wire_length_um,3.5616e+06
rdt-eco,bench_latency_cycles,11
rdt-eco,bench_samples_per_cycle,2
rdt-eco,cell_area_um2,452692
rdt-eco,core_area_um2,5.95971e+06
rdt-eco,die_area_um2,6.08913e+06
rdt-eco,excepted_endpoints,1792
rdt-eco,exceptions,12
rdt-eco,hold_slack_ns,0.066795
rdt-eco,max_delays_ns,11.764
rdt-eco,period_ns,11.764
rdt-eco,power_mw,173.538
rdt-eco,setup_slack_ns,-3.12432
rdt-eco,synth_cells,31074
rdt-eco,timed_endpoints,23069
rdt-eco,wire_length_um,3.6671e+06
