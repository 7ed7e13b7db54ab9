name,figure,value
aaf,bench_latency_beyond_four_lines,21
aaf,bench_pixels_per_clock,1
aaf,cell_area_um2,12057.6
aaf,core_area_um2,54482.5
aaf,die_area_um2,88487.8
aaf,excepted_endpoints,372
aaf,exceptions,10
aaf,hold_slack_ns,0.004823
aaf,max_delays_ns,0.909
aaf,period_ns,0.909
aaf,power_mw,196.149
aaf,setup_slack_ns,0.025646
aaf,synth_cells,53220
aaf,timed_endpoints,58096
aaf,wire_length_um,1.01354e+06
