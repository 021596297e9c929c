name,figure,value
cfr,bench_latency_cycles,584
cfr,bench_samples_per_cycle,2
cfr,cell_area_um2,1.25577e+06
cfr,core_area_um2,4.61053e+06
cfr,die_area_um2,4.65861e+06
cfr,excepted_endpoints,99582
cfr,exceptions,21
cfr,hold_slack_ns,0.128092
cfr,max_delays_ns,87.9018
cfr,period_ns,9.3006
cfr,power_mw,312.835
cfr,setup_slack_ns,0.330294
cfr,synth_cells,89081
cfr,timed_endpoints,118694
cfr,wire_length_um,4.89955e+06
cfr_eco1,bench_latency_cycles,584
cfr_eco1,bench_samples_per_cycle,2
cfr_eco1,cell_area_um2,1.25685e+06
cfr_eco1,core_area_um2,4.61053e+06
cfr_eco1,die_area_um2,4.65861e+06
cfr_eco1,excepted_endpoints,99606
cfr_eco1,exceptions,21
cfr_eco1,hold_slack_ns,0.128618
cfr_eco1,max_delays_ns,87.9018
cfr_eco1,period_ns,9.3006
cfr_eco1,power_mw,312.766
cfr_eco1,setup_slack_ns,0.331916
cfr_eco1,synth_cells,89073
cfr_eco1,timed_endpoints,118708
cfr_eco1,wire_length_um,4.93947e+06
cfr_r12,bench_latency_cycles,584
cfr_r12,bench_samples_per_cycle,2
cfr_r12,cell_area_um2,1.24612e+06
cfr_r12,core_area_um2,4.61053e+06
cfr_r12,die_area_um2,4.65861e+06
cfr_r12,excepted_endpoints,99608
cfr_r12,exceptions,21
cfr_r12,hold_slack_ns,0.096558
cfr_r12,max_delays_ns,87.9018
cfr_r12,period_ns,9.3006
cfr_r12,power_mw,306.081
cfr_r12,setup_slack_ns,0.376724
cfr_r12,synth_cells,89073
cfr_r12,timed_endpoints,118709
cfr_r12,wire_length_um,4.73486e+06
cfr_r13,bench_latency_cycles,584
cfr_r13,bench_samples_per_cycle,2
cfr_r13,cell_area_um2,1.27032e+06
cfr_r13,core_area_um2,4.61053e+06
cfr_r13,die_area_um2,4.65861e+06
cfr_r13,excepted_endpoints,99608
cfr_r13,exceptions,21
cfr_r13,hold_slack_ns,0.117051
cfr_r13,max_delays_ns,87.9018
cfr_r13,period_ns,9.3006
cfr_r13,power_mw,310.184
cfr_r13,setup_slack_ns,0.42684
cfr_r13,synth_cells,89073
cfr_r13,timed_endpoints,118709
cfr_r13,wire_length_um,4.76056e+06
cfr_r14,bench_latency_cycles,584
cfr_r14,bench_samples_per_cycle,2
cfr_r14,cell_area_um2,1.27032e+06
cfr_r14,core_area_um2,4.61053e+06
cfr_r14,die_area_um2,4.65861e+06
cfr_r14,excepted_endpoints,99632
cfr_r14,exceptions,21
cfr_r14,hold_slack_ns,0.117051
cfr_r14,max_delays_ns,87.9018
cfr_r14,period_ns,9.3006
cfr_r14,power_mw,310.19
cfr_r14,setup_slack_ns,0.42684
cfr_r14,synth_cells,89198
cfr_r14,timed_endpoints,118723
cfr_r14,wire_length_um,4.76295e+06
cfr_r15,bench_latency_cycles,584
cfr_r15,bench_samples_per_cycle,2
cfr_r15,cell_area_um2,1.28489e+06
cfr_r15,core_area_um2,4.61053e+06
cfr_r15,die_area_um2,4.65861e+06
cfr_r15,excepted_endpoints,99728
cfr_r15,exceptions,21
cfr_r15,hold_slack_ns,0.113279
cfr_r15,max_delays_ns,87.9018
cfr_r15,period_ns,9.3006
cfr_r15,power_mw,325.987
cfr_r15,setup_slack_ns,0.44115
cfr_r15,synth_cells,89285
cfr_r15,timed_endpoints,118767
cfr_r15,wire_length_um,4.82514e+06
