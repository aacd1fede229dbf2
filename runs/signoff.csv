name,figure,value
bfc_bank,bench_latency_cycles,13
bfc_bank,bench_records_per_cycle,1
bfc_bank,cell_area_um2,6142.96
bfc_bank,core_area_um2,24406.2
bfc_bank,die_area_um2,24992.7
bfc_bank,excepted_endpoints,0
bfc_bank,exceptions,2
bfc_bank,hold_slack_ns,0.014851
bfc_bank,period_ns,0.7407
bfc_bank,power_mw,36.9603
bfc_bank,setup_slack_ns,0.025049
bfc_bank,synth_cells,25608
bfc_bank,timed_endpoints,28990
bfc_bank,wire_length_um,610223
