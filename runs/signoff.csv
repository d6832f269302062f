name,figure,value
kutno_edg,bench_latency_cycles,39
kutno_edg,bench_pixels_per_cycle,6
kutno_edg,bench_traffic_end_ns,1.03273e+06
kutno_edg,bench_traffic_start_ns,930338
kutno_edg,cell_area_um2,1.12595e+06
kutno_edg,core_area_um2,3.69608e+06
kutno_edg,die_area_um2,3.78683e+06
kutno_edg,excepted_endpoints,330
kutno_edg,exceptions,15
kutno_edg,hold_slack_ns,0.050304
kutno_edg,max_delays_ns,8
kutno_edg,period_ns,8.333
kutno_edg,power_mw,52.5939
kutno_edg,setup_slack_ns,0.273409
kutno_edg,synth_cells,97332
kutno_edg,timed_endpoints,51172
kutno_edg,wire_length_um,4.91604e+06
