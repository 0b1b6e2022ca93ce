name,figure,value
rdt,bench_latency_cycles,11
rdt,bench_samples_per_cycle,2
rdt,cell_area_um2,471719
rdt,core_area_um2,5.95971e+06
rdt,die_area_um2,6.08913e+06
rdt,excepted_endpoints,1792
rdt,exceptions,12
rdt,hold_slack_ns,0.073536
rdt,max_delays_ns,11.764
rdt,period_ns,11.764
rdt,power_mw,178.542
rdt,setup_slack_ns,2.45426
rdt,synth_cells,36665
rdt,timed_endpoints,23068
rdt,wire_length_um,3.64752e+06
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
rdt_100,bench_latency_cycles,11
rdt_100,bench_samples_per_cycle,2
rdt_100,cell_area_um2,471719
rdt_100,core_area_um2,5.95971e+06
rdt_100,die_area_um2,6.08913e+06
rdt_100,excepted_endpoints,1792
rdt_100,exceptions,12
rdt_100,hold_slack_ns,0.073536
rdt_100,max_delays_ns,10
rdt_100,period_ns,10
rdt_100,power_mw,210.098
rdt_100,setup_slack_ns,0.690258
rdt_100,synth_cells,36665
rdt_100,throughput_msps,200
rdt_100,timed_endpoints,23068
rdt_100,wire_length_um,3.64752e+06
