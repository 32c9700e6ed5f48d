name,figure,value
hfe_bank,bench_conflict_free_latency_cycles,17
hfe_bank,bench_keys_per_cycle,3.583
hfe_bank,bench_peak_keys_per_cycle,4
hfe_bank,cell_area_um2,6407.43
hfe_bank,core_area_um2,12619.5
hfe_bank,die_area_um2,13220.4
hfe_bank,excepted_endpoints,0
hfe_bank,exceptions,2
hfe_bank,hold_slack_ns,0.006823
hfe_bank,period_ns,0.8889
hfe_bank,power_mw,48.4197
hfe_bank,setup_slack_ns,-0.053913
hfe_bank,synth_cells,38990
hfe_bank,timed_endpoints,28212
hfe_bank,wire_length_um,218428
