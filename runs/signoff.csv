name,figure,value
ssi,bench_line_latency_max,8
ssi,bench_line_wait_max,18
ssi,bench_throughput_pct,85.3
ssi,cell_area_um2,15694.7
ssi,core_area_um2,47943.9
ssi,die_area_um2,50056.2
ssi,excepted_endpoints,0
ssi,exceptions,2
ssi,hold_slack_ns,0.000885
ssi,period_ns,0.9375
ssi,power_mw,173.986
ssi,setup_slack_ns,0.004563
ssi,synth_cells,94897
ssi,timed_endpoints,62892
ssi,wire_length_um,1.43671e+06
