name,figure,value
ssi,bench_line_latency_max,8
ssi,bench_line_wait_max,18
ssi,bench_throughput_pct,85.5
ssi,cell_area_um2,16309.8
ssi,core_area_um2,47943.9
ssi,die_area_um2,50056.2
ssi,excepted_endpoints,0
ssi,exceptions,1
ssi,hold_slack_ns,0.000738
ssi,period_ns,0.9375
ssi,power_mw,169.441
ssi,setup_slack_ns,0.000166
ssi,synth_cells,98424
ssi,timed_endpoints,79344
ssi,wire_length_um,1.48388e+06
