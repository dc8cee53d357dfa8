name,figure,value
dundeen_cbc,bench_checked_per_cycle,4
dundeen_cbc,bench_latency_cycles,5
dundeen_cbc,bench_virus_end_ns,5682.05
dundeen_cbc,bench_virus_start_ns,2853.05
dundeen_cbc,bench_virus_stores_per_cycle,1.553
dundeen_cbc,cell_area_um2,10281.5
dundeen_cbc,core_area_um2,25312.8
dundeen_cbc,die_area_um2,26029.1
dundeen_cbc,excepted_endpoints,53
dundeen_cbc,exceptions,20
dundeen_cbc,hold_slack_ns,0.003051
dundeen_cbc,max_delays_ns,0.943
dundeen_cbc,period_ns,0.943
dundeen_cbc,power_mw,36.6196
dundeen_cbc,setup_slack_ns,0.004042
dundeen_cbc,synth_cells,68086
dundeen_cbc,timed_endpoints,71619
dundeen_cbc,wire_length_um,574890
