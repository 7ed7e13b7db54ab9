name,figure,value
aaf,bench_latency_beyond_four_lines,21
aaf,bench_pixels_per_clock,1
aaf,cell_area_um2,11553.9
aaf,core_area_um2,54482.5
aaf,die_area_um2,88487.8
aaf,excepted_endpoints,372
aaf,exceptions,10
aaf,hold_slack_ns,0.006874
aaf,max_delays_ns,0.833
aaf,period_ns,0.833
aaf,power_mw,160.344
aaf,setup_slack_ns,0.022524
aaf,synth_cells,54463
aaf,timed_endpoints,58452
aaf,wire_length_um,884156
aaf_compact,bench_latency_beyond_four_lines,21
aaf_compact,bench_pixels_per_clock,1
aaf_compact,cell_area_um2,11588.3
aaf_compact,core_area_um2,63078.9
aaf_compact,die_area_um2,64175.3
aaf_compact,excepted_endpoints,372
aaf_compact,exceptions,10
aaf_compact,hold_slack_ns,0.007751
aaf_compact,max_delays_ns,0.833
aaf_compact,period_ns,0.833
aaf_compact,power_mw,160.749
aaf_compact,setup_slack_ns,0.016281
aaf_compact,synth_cells,54463
aaf_compact,timed_endpoints,58472
aaf_compact,wire_length_um,882136
aaf_eco,bench_latency_beyond_four_lines,21
aaf_eco,bench_pixels_per_clock,1
aaf_eco,cell_area_um2,11553.9
aaf_eco,core_area_um2,54482.5
aaf_eco,die_area_um2,88487.8
aaf_eco,excepted_endpoints,372
aaf_eco,exceptions,10
aaf_eco,hold_slack_ns,0.006839
aaf_eco,max_delays_ns,0.833
aaf_eco,period_ns,0.833
aaf_eco,power_mw,160.406
aaf_eco,setup_slack_ns,0.022412
aaf_eco,synth_cells,55216
aaf_eco,timed_endpoints,58454
aaf_eco,wire_length_um,886489
