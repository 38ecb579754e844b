name,figure,value
wcb_slice,bench_cycles,14175
wcb_slice,bench_ingress_permille,1000
wcb_slice,bench_put_beats_permille,1000
wcb_slice,bench_snoop_latency_cycles,9
wcb_slice,cell_area_um2,8143.45
wcb_slice,core_area_um2,26455.8
wcb_slice,die_area_um2,27172.5
wcb_slice,excepted_endpoints,0
wcb_slice,exceptions,2
wcb_slice,hold_slack_ns,0.005918
wcb_slice,period_ns,1
wcb_slice,power_mw,46.5601
wcb_slice,setup_slack_ns,0.024676
wcb_slice,synth_cells,36165
wcb_slice,timed_endpoints,60720
wcb_slice,wire_length_um,545229
wcb_slice_eco,bench_cycles,14175
wcb_slice_eco,bench_ingress_permille,1000
wcb_slice_eco,bench_put_beats_permille,1000
wcb_slice_eco,bench_snoop_latency_cycles,9
wcb_slice_eco,cell_area_um2,8659.76
wcb_slice_eco,cell_power_mw,7.65696
wcb_slice_eco,core_area_um2,26455.8
wcb_slice_eco,die_area_um2,27172.5
wcb_slice_eco,excepted_endpoints,0
wcb_slice_eco,exceptions,2
wcb_slice_eco,hold_slack_ns,0.006088
wcb_slice_eco,period_ns,1
wcb_slice_eco,power_mw,46.8534
wcb_slice_eco,setup_slack_ns,0.019321
wcb_slice_eco,synth_cells,36165
wcb_slice_eco,timed_endpoints,60720
wcb_slice_eco,wire_length_um,551012
wcb_top,bench_cycles,14175
wcb_top,bench_ingress_permille,1000
wcb_top,bench_put_beats_permille,1000
wcb_top,bench_snoop_latency_cycles,9
wcb_top,cell_area_um2,6887.05
wcb_top,core_area_um2,313508
wcb_top,die_area_um2,316123
wcb_top,excepted_endpoints,312
wcb_top,exceptions,14
wcb_top,hold_slack_ns,0.006728
wcb_top,max_delays_ns,1
wcb_top,period_ns,1
wcb_top,power_mw,392.542
wcb_top,setup_slack_ns,0.067269
wcb_top,synth_cells,26232
wcb_top,timed_endpoints,45880
wcb_top,wire_length_um,1.67003e+06
wcb_top_eco,bench_cycles,14175
wcb_top_eco,bench_ingress_permille,1000
wcb_top_eco,bench_put_beats_permille,1000
wcb_top_eco,bench_snoop_latency_cycles,9
wcb_top_eco,cell_area_um2,7482.19
wcb_top_eco,cell_power_mw,21.6325
wcb_top_eco,core_area_um2,313508
wcb_top_eco,die_area_um2,316123
wcb_top_eco,excepted_endpoints,312
wcb_top_eco,exceptions,14
wcb_top_eco,hold_slack_ns,0.007127
wcb_top_eco,max_delays_ns,1
wcb_top_eco,period_ns,1
wcb_top_eco,power_mw,396.459
wcb_top_eco,setup_slack_ns,0.029305
wcb_top_eco,synth_cells,26232
wcb_top_eco,timed_endpoints,45880
wcb_top_eco,wire_length_um,1.67222e+06
