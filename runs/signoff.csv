name,figure,value
bru_bank,bench_bank_ops_per_kcycle,500
bru_bank,bench_latency_cycles,11
bru_bank,bench_latency_spread_cycles,0
bru_bank,bench_spine_ops_per_kcycle,991
bru_bank,cell_area_um2,5767.72
bru_bank,core_area_um2,24517
bru_bank,die_area_um2,25132
bru_bank,excepted_endpoints,0
bru_bank,exceptions,2
bru_bank,hold_slack_ns,-0.064098
bru_bank,period_ns,1.176
bru_bank,power_mw,38.646
bru_bank,setup_slack_ns,-0.091739
bru_bank,timed_endpoints,29650
bru_bank,wire_length_um,308013
