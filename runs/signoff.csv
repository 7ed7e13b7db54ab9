name,figure,value
aaf,bench_latency_beyond_four_lines,21
aaf,bench_pixels_per_clock,1
aaf,cell_area_um2,11501.7
aaf,core_area_um2,54482.5
aaf,die_area_um2,88487.8
aaf,excepted_endpoints,372
aaf,exceptions,10
aaf,hold_slack_ns,0.003777
aaf,max_delays_ns,0.833
aaf,period_ns,0.833
aaf,power_mw,160.416
aaf,setup_slack_ns,0.019084
aaf,synth_cells,54573
aaf,timed_endpoints,58551
aaf,wire_length_um,893772
aaf_compact,bench_latency_beyond_four_lines,21
aaf_compact,bench_pixels_per_clock,1
aaf_compact,cell_area_um2,11526.3
aaf_compact,core_area_um2,63078.9
aaf_compact,die_area_um2,64175.3
aaf_compact,excepted_endpoints,372
aaf_compact,exceptions,10
aaf_compact,hold_slack_ns,0.007841
aaf_compact,max_delays_ns,0.833
aaf_compact,period_ns,0.833
aaf_compact,power_mw,160.272
aaf_compact,setup_slack_ns,0.001169
aaf_compact,synth_cells,54573
aaf_compact,timed_endpoints,58577
aaf_compact,wire_length_um,868692
aaf_eco,bench_latency_beyond_four_lines,21
aaf_eco,bench_pixels_per_clock,1
aaf_eco,cell_area_um2,11501.7
aaf_eco,core_area_um2,54482.5
aaf_eco,die_area_um2,88487.8
aaf_eco,excepted_endpoints,372
aaf_eco,exceptions,10
aaf_eco,hold_slack_ns,0.003777
aaf_eco,max_delays_ns,0.833
aaf_eco,period_ns,0.833
aaf_eco,power_mw,160.487
aaf_eco,setup_slack_ns,0.018294
aaf_eco,synth_cells,56773
aaf_eco,timed_endpoints,58553
aaf_eco,wire_length_um,896016
