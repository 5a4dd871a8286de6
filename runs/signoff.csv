name,figure,value
slider_ioat,bench_hit_latency_cycles,5
slider_ioat,bench_hit_mtps,1000
slider_ioat,cell_area_um2,7619.2
slider_ioat,core_area_um2,38423.8
slider_ioat,die_area_um2,40136.1
slider_ioat,excepted_endpoints,2984
slider_ioat,exceptions,8
slider_ioat,hold_slack_ns,0.002799
slider_ioat,max_delays_ns,1
slider_ioat,period_ns,1
slider_ioat,power_mw,84.1926
slider_ioat,setup_slack_ns,-0.075612
slider_ioat,synth_cells,41544
slider_ioat,timed_endpoints,43310
slider_ioat,wire_length_um,508649
