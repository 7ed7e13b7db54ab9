name,figure,value
aaf,bench_latency_beyond_four_lines,21
aaf,bench_pixels_per_clock,1
aaf,cell_area_um2,10892.1
aaf,core_area_um2,54482.5
aaf,die_area_um2,88487.8
aaf,excepted_endpoints,372
aaf,exceptions,10
aaf,hold_slack_ns,0.006913
aaf,max_delays_ns,0.909
aaf,period_ns,0.909
aaf,power_mw,193.808
aaf,setup_slack_ns,0.03248
aaf,synth_cells,53220
aaf,timed_endpoints,58096
aaf,wire_length_um,859019
