name,figure,value
bevp,bench_latency_cycles,10
bevp,bench_nearfield_pairs_per_lane,0.478
bevp,bench_pairs_per_lane,0.932
bevp,bench_random_pairs_per_lane,0.745
bevp,cell_area_um2,7119.17
bevp,core_area_um2,34481.2
bevp,die_area_um2,36118.1
bevp,excepted_endpoints,570
bevp,exceptions,4
bevp,hold_slack_ns,0.01238
bevp,max_delays_ns,10.938
bevp,period_ns,0.938
bevp,power_mw,38.8464
bevp,setup_slack_ns,0.007475
bevp,synth_cells,53157
bevp,timed_endpoints,19986
bevp,wire_length_um,366584
bevp_eco1,bench_latency_cycles,10
bevp_eco1,bench_nearfield_pairs_per_lane,0.478
bevp_eco1,bench_pairs_per_lane,0.932
bevp_eco1,bench_random_pairs_per_lane,0.745
bevp_eco1,cell_area_um2,7129.68
bevp_eco1,core_area_um2,34481.2
bevp_eco1,die_area_um2,36118.1
bevp_eco1,excepted_endpoints,574
bevp_eco1,exceptions,4
bevp_eco1,hold_slack_ns,0.012934
bevp_eco1,max_delays_ns,10.938
bevp_eco1,period_ns,0.938
bevp_eco1,power_mw,38.8628
bevp_eco1,setup_slack_ns,0.007461
bevp_eco1,synth_cells,53268
bevp_eco1,timed_endpoints,20013
bevp_eco1,wire_length_um,371329
bevp_eco2,bench_latency_cycles,10
bevp_eco2,bench_nearfield_pairs_per_lane,0.478
bevp_eco2,bench_pairs_per_lane,0.932
bevp_eco2,bench_random_pairs_per_lane,0.745
bevp_eco2,cell_area_um2,7445.93
bevp_eco2,core_area_um2,34481.2
bevp_eco2,die_area_um2,36118.1
bevp_eco2,excepted_endpoints,574
bevp_eco2,exceptions,4
bevp_eco2,hold_slack_ns,0.014274
bevp_eco2,max_delays_ns,10.833
bevp_eco2,period_ns,0.833
bevp_eco2,power_mw,44.1881
bevp_eco2,setup_slack_ns,0.006487
bevp_eco2,synth_cells,53130
bevp_eco2,timed_endpoints,20014
bevp_eco2,wire_length_um,378870
bevp_r13,bench_latency_cycles,10
bevp_r13,bench_nearfield_pairs_per_lane,0.478
bevp_r13,bench_pairs_per_lane,0.932
bevp_r13,bench_random_pairs_per_lane,0.745
bevp_r13,cell_area_um2,7445.93
bevp_r13,core_area_um2,34481.2
bevp_r13,die_area_um2,36118.1
bevp_r13,excepted_endpoints,572
bevp_r13,exceptions,4
bevp_r13,hold_slack_ns,0.014274
bevp_r13,max_delays_ns,10.833
bevp_r13,period_ns,0.833
bevp_r13,power_mw,44.187
bevp_r13,setup_slack_ns,0.006487
bevp_r13,synth_cells,53268
bevp_r13,timed_endpoints,20006
bevp_r13,wire_length_um,378188
bevp_r14,bench_latency_cycles,10
bevp_r14,bench_nearfield_pairs_per_lane,0.478
bevp_r14,bench_pairs_per_lane,0.932
bevp_r14,bench_random_pairs_per_lane,0.745
bevp_r14,cell_area_um2,7472.24
bevp_r14,core_area_um2,34481.2
bevp_r14,die_area_um2,36118.1
bevp_r14,excepted_endpoints,584
bevp_r14,exceptions,4
bevp_r14,hold_slack_ns,0.012258
bevp_r14,max_delays_ns,10.833
bevp_r14,period_ns,0.833
bevp_r14,power_mw,44.1026
bevp_r14,setup_slack_ns,0.001329
bevp_r14,synth_cells,53092
bevp_r14,timed_endpoints,20034
bevp_r14,wire_length_um,376658
bevp_sg1200,bench_latency_cycles,10
bevp_sg1200,bench_nearfield_pairs_per_lane,0.478
bevp_sg1200,bench_pairs_per_lane,0.932
bevp_sg1200,bench_random_pairs_per_lane,0.745
bevp_sg1200,cell_area_um2,7397.82
bevp_sg1200,core_area_um2,34481.2
bevp_sg1200,die_area_um2,36118.1
bevp_sg1200,excepted_endpoints,572
bevp_sg1200,exceptions,4
bevp_sg1200,hold_slack_ns,0.014184
bevp_sg1200,max_delays_ns,10.833
bevp_sg1200,period_ns,0.833
bevp_sg1200,power_mw,44.3264
bevp_sg1200,setup_slack_ns,2.9e-05
bevp_sg1200,synth_cells,53268
bevp_sg1200,timed_endpoints,20006
bevp_sg1200,wire_length_um,384578
