name,figure,value
dundeen_cbc,bench_checked_per_cycle,4
dundeen_cbc,bench_latency_cycles,5
dundeen_cbc,bench_steady_end_ns,2558.83
dundeen_cbc,bench_steady_start_ns,1615.83
dundeen_cbc,bench_virus_end_ns,5682.05
dundeen_cbc,bench_virus_start_ns,2853.05
dundeen_cbc,bench_virus_stores_per_cycle,1.985
dundeen_cbc,cell_area_um2,10088.1
dundeen_cbc,core_area_um2,25306.2
dundeen_cbc,die_area_um2,26022.4
dundeen_cbc,excepted_endpoints,53
dundeen_cbc,exceptions,20
dundeen_cbc,hold_slack_ns,0.0106
dundeen_cbc,max_delays_ns,0.943
dundeen_cbc,period_ns,0.943
dundeen_cbc,power_mw,40.0365
dundeen_cbc,setup_slack_ns,0.007139
dundeen_cbc,synth_cells,68047
dundeen_cbc,timed_endpoints,71619
dundeen_cbc,wire_length_um,547834
