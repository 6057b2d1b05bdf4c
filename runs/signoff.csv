name,figure,value
bru,bench_bank_ops_per_kcycle,500
bru,bench_latency_cycles,11
bru,bench_latency_spread_cycles,0
bru,bench_spine_ops_per_kcycle,992
bru,cell_area_um2,4321.86
bru,core_area_um2,126699
bru,die_area_um2,127298
bru,excepted_endpoints,18
bru,exceptions,7
bru,hold_slack_ns,0.008233
bru,max_delays_ns,15.88
bru,period_ns,1.176
bru,power_mw,163.671
bru,setup_slack_ns,0.034594
bru,synth_cells,20598
bru,timed_endpoints,25080
bru,wire_length_um,380513
bru-eco1,bench_bank_ops_per_kcycle,500
bru-eco1,bench_latency_cycles,11
bru-eco1,bench_latency_spread_cycles,0
bru-eco1,bench_spine_ops_per_kcycle,991
bru-eco1,cell_area_um2,4947.33
bru-eco1,core_area_um2,126699
bru-eco1,die_area_um2,127298
bru-eco1,excepted_endpoints,8
bru-eco1,exceptions,6
bru-eco1,hold_slack_ns,0.005061
bru-eco1,max_delays_ns,12.352
bru-eco1,period_ns,1.176
bru-eco1,power_mw,165.517
bru-eco1,setup_slack_ns,0.00797
bru-eco1,synth_cells,20597
bru-eco1,timed_endpoints,25084
bru-eco1,wire_length_um,391059
bru_bank,bench_bank_ops_per_kcycle,500
bru_bank,bench_latency_cycles,11
bru_bank,bench_latency_spread_cycles,0
bru_bank,bench_spine_ops_per_kcycle,992
bru_bank,cell_area_um2,5085.77
bru_bank,core_area_um2,24488
bru_bank,die_area_um2,25132
bru_bank,excepted_endpoints,0
bru_bank,exceptions,2
bru_bank,hold_slack_ns,0.007967
bru_bank,period_ns,1.176
bru_bank,power_mw,38.3593
bru_bank,setup_slack_ns,0.013444
bru_bank,synth_cells,26802
bru_bank,timed_endpoints,30336
bru_bank,wire_length_um,303782
