name,figure,value
rdt,bench_latency_cycles,11
rdt,bench_samples_per_cycle,2
rdt,cell_area_um2,482612
rdt,core_area_um2,5.95971e+06
rdt,die_area_um2,6.08913e+06
rdt,excepted_endpoints,1792
rdt,exceptions,12
rdt,hold_slack_ns,0.084331
rdt,max_delays_ns,11.764
rdt,period_ns,11.764
rdt,power_mw,179.111
rdt,setup_slack_ns,2.10169
rdt,synth_cells,37254
rdt,timed_endpoints,23114
rdt,wire_length_um,3.63989e+06
rdt-eco,bench_latency_cycles,11
rdt-eco,bench_samples_per_cycle,2
rdt-eco,cell_area_um2,482488
rdt-eco,core_area_um2,5.95971e+06
rdt-eco,die_area_um2,6.08913e+06
rdt-eco,excepted_endpoints,1792
rdt-eco,exceptions,12
rdt-eco,hold_slack_ns,0.067888
rdt-eco,max_delays_ns,11.764
rdt-eco,period_ns,11.764
rdt-eco,power_mw,179.102
rdt-eco,setup_slack_ns,2.10154
rdt-eco,synth_cells,36665
rdt-eco,timed_endpoints,23068
rdt-eco,wire_length_um,3.63767e+06
rdt_100,bench_latency_cycles,11
rdt_100,bench_samples_per_cycle,2
rdt_100,cell_area_um2,482612
rdt_100,core_area_um2,5.95971e+06
rdt_100,die_area_um2,6.08913e+06
rdt_100,excepted_endpoints,1792
rdt_100,exceptions,12
rdt_100,hold_slack_ns,0.084331
rdt_100,max_delays_ns,10
rdt_100,period_ns,10
rdt_100,power_mw,210.763
rdt_100,setup_slack_ns,0.712565
rdt_100,synth_cells,37254
rdt_100,throughput_msps,200
rdt_100,timed_endpoints,23114
rdt_100,wire_length_um,3.63989e+06
rdt_100-eco,bench_latency_cycles,11
rdt_100-eco,bench_samples_per_cycle,2
rdt_100-eco,cell_area_um2,482488
rdt_100-eco,core_area_um2,5.95971e+06
rdt_100-eco,die_area_um2,6.08913e+06
rdt_100-eco,excepted_endpoints,1792
rdt_100-eco,exceptions,12
rdt_100-eco,hold_slack_ns,0.067888
rdt_100-eco,max_delays_ns,10
rdt_100-eco,period_ns,10
rdt_100-eco,power_mw,210.754
rdt_100-eco,setup_slack_ns,0.712694
rdt_100-eco,synth_cells,36665
rdt_100-eco,throughput_msps,200
rdt_100-eco,timed_endpoints,23068
rdt_100-eco,wire_length_um,3.63767e+06
