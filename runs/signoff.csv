name,figure,value
wcb_slice,bench_cycles,14175
wcb_slice,bench_ingress_permille,1000
wcb_slice,bench_put_beats_permille,1000
wcb_slice,bench_snoop_latency_cycles,9
wcb_slice,cell_area_um2,9123.74
wcb_slice,core_area_um2,26455.8
wcb_slice,die_area_um2,27172.5
wcb_slice,excepted_endpoints,0
wcb_slice,exceptions,2
wcb_slice,hold_slack_ns,0.007522
wcb_slice,period_ns,1
wcb_slice,power_mw,47.0007
wcb_slice,setup_slack_ns,0.004528
wcb_slice,synth_cells,35239
wcb_slice,timed_endpoints,60752
wcb_slice,wire_length_um,531056
