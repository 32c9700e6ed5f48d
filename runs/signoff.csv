name,figure,value
hfe_bank,bench_conflict_free_latency_cycles,17
hfe_bank,bench_keys_per_cycle,3.565
hfe_bank,bench_peak_keys_per_cycle,4
hfe_bank,cell_area_um2,6411.48
hfe_bank,core_area_um2,12619.5
hfe_bank,die_area_um2,13220.4
hfe_bank,excepted_endpoints,0
hfe_bank,exceptions,2
hfe_bank,hold_slack_ns,0.002807
hfe_bank,period_ns,0.8889
hfe_bank,power_mw,48.5905
hfe_bank,setup_slack_ns,-0.001508
hfe_bank,synth_cells,39623
hfe_bank,timed_endpoints,28428
hfe_bank,wire_length_um,216095
hfe_top,bench_conflict_free_latency_cycles,17
hfe_top,bench_keys_per_cycle,3.565
hfe_top,bench_peak_keys_per_cycle,4
hfe_top,cell_area_um2,7602.35
hfe_top,core_area_um2,109131
hfe_top,die_area_um2,109350
hfe_top,excepted_endpoints,456
hfe_top,exceptions,20
hfe_top,hold_slack_ns,-0.058096
hfe_top,max_delays_ns,0.8889
hfe_top,multicycles,3
hfe_top,period_ns,0.8889
hfe_top,power_mw,251.808
hfe_top,setup_slack_ns,-0.082545
hfe_top,synth_cells,34709
hfe_top,timed_endpoints,41894
hfe_top,wire_length_um,805775
