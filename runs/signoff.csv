name,figure,value
kutno_edg,bench_latency_cycles,39
kutno_edg,bench_pixels_per_cycle,6
kutno_edg,bench_traffic_end_ns,1.03048e+06
kutno_edg,bench_traffic_start_ns,928080
kutno_edg,cell_area_um2,1.19747e+06
kutno_edg,core_area_um2,3.69608e+06
kutno_edg,die_area_um2,3.78683e+06
kutno_edg,excepted_endpoints,330
kutno_edg,exceptions,15
kutno_edg,hold_slack_ns,0.041316
kutno_edg,max_delays_ns,8
kutno_edg,period_ns,8.333
kutno_edg,power_mw,86.1731
kutno_edg,setup_slack_ns,0.274458
kutno_edg,synth_cells,97032
kutno_edg,timed_endpoints,51212
kutno_edg,wire_length_um,4.93141e+06
