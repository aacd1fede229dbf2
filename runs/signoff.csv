name,figure,value
bfc_bank,bench_latency_cycles,13
bfc_bank,bench_records_per_cycle,1
bfc_bank,cell_area_um2,5690.33
bfc_bank,core_area_um2,24406.2
bfc_bank,die_area_um2,24992.7
bfc_bank,excepted_endpoints,0
bfc_bank,exceptions,2
bfc_bank,hold_slack_ns,0.016328
bfc_bank,period_ns,0.7407
bfc_bank,power_mw,36.4472
bfc_bank,setup_slack_ns,0.0263
bfc_bank,synth_cells,25993
bfc_bank,timed_endpoints,29374
bfc_bank,wire_length_um,631876
bfc_bank_1450,bench_latency_cycles,13
bfc_bank_1450,bench_records_per_cycle,1
bfc_bank_1450,cell_area_um2,5593.86
bfc_bank_1450,core_area_um2,24406.2
bfc_bank_1450,die_area_um2,24992.7
bfc_bank_1450,excepted_endpoints,0
bfc_bank_1450,exceptions,2
bfc_bank_1450,hold_slack_ns,0.000844
bfc_bank_1450,period_ns,0.6897
bfc_bank_1450,power_mw,39.0804
bfc_bank_1450,setup_slack_ns,0.024376
bfc_bank_1450,synth_cells,26182
bfc_bank_1450,timed_endpoints,29374
bfc_bank_1450,wire_length_um,615555
bfc_top,bench_latency_cycles,13
bfc_top,bench_records_per_cycle,1
bfc_top,cell_area_um2,10422.3
bfc_top,core_area_um2,236543
bfc_top,die_area_um2,236570
bfc_top,excepted_endpoints,2252
bfc_top,exceptions,8
bfc_top,hold_slack_ns,0.004502
bfc_top,max_delays_ns,1.1107
bfc_top,period_ns,0.7407
bfc_top,power_mw,316.797
bfc_top,setup_slack_ns,0.01207
bfc_top,synth_cells,44402
bfc_top,timed_endpoints,65290
bfc_top,wire_length_um,934790
bfc_top_1450,bench_latency_cycles,13
bfc_top_1450,bench_records_per_cycle,1
bfc_top_1450,cell_area_um2,10598.6
bfc_top_1450,core_area_um2,236543
bfc_top_1450,die_area_um2,236570
bfc_top_1450,excepted_endpoints,2444
bfc_top_1450,exceptions,8
bfc_top_1450,hold_slack_ns,0.003078
bfc_top_1450,max_delays_ns,1.0337
bfc_top_1450,period_ns,0.6897
bfc_top_1450,power_mw,344.883
bfc_top_1450,setup_slack_ns,0.016159
bfc_top_1450,synth_cells,44357
bfc_top_1450,timed_endpoints,68262
bfc_top_1450,wire_length_um,945763
