name,figure,value
aaf,bench_latency_beyond_four_lines,21
aaf,bench_pixels_per_clock,1
aaf,cell_area_um2,11439.6
aaf,core_area_um2,54482.5
aaf,die_area_um2,88487.8
aaf,excepted_endpoints,372
aaf,exceptions,10
aaf,hold_slack_ns,0.004153
aaf,max_delays_ns,0.833
aaf,period_ns,0.833
aaf,power_mw,203.548
aaf,setup_slack_ns,0.01325
aaf,synth_cells,54614
aaf,timed_endpoints,58376
aaf,wire_length_um,871628
aaf_eco,bench_latency_beyond_four_lines,21
aaf_eco,bench_pixels_per_clock,1
aaf_eco,cell_area_um2,11439.6
aaf_eco,core_area_um2,54482.5
aaf_eco,die_area_um2,88487.8
aaf_eco,excepted_endpoints,372
aaf_eco,exceptions,10
aaf_eco,hold_slack_ns,0.004223
aaf_eco,max_delays_ns,0.833
aaf_eco,period_ns,0.833
aaf_eco,power_mw,203.603
aaf_eco,setup_slack_ns,0.013685
aaf_eco,synth_cells,55597
aaf_eco,timed_endpoints,58378
aaf_eco,wire_length_um,873650
