name,figure,value
cfr,bench_latency_cycles,584
cfr,bench_samples_per_cycle,2
cfr,cell_area_um2,1.25577e+06
cfr,core_area_um2,4.61053e+06
cfr,die_area_um2,4.65861e+06
cfr,excepted_endpoints,11650
cfr,exceptions,18
cfr,hold_slack_ns,0.128092
cfr,max_delays_ns,87.9018
cfr,period_ns,9.3006
cfr,power_mw,312.835
cfr,setup_slack_ns,0.330294
cfr,synth_cells,89081
cfr,timed_endpoints,96711
cfr,wire_length_um,4.89955e+06
