name,figure,value
slider_ioat,bench_hit_latency_cycles,5
slider_ioat,bench_hit_mtps,1000
slider_ioat,cell_area_um2,8006.69
slider_ioat,core_area_um2,38212.4
slider_ioat,die_area_um2,39920
slider_ioat,excepted_endpoints,2860
slider_ioat,exceptions,8
slider_ioat,hold_slack_ns,0.010157
slider_ioat,max_delays_ns,1
slider_ioat,period_ns,1
slider_ioat,power_mw,84.0648
slider_ioat,setup_slack_ns,0.020532
slider_ioat,synth_cells,42073
slider_ioat,timed_endpoints,42822
slider_ioat,wire_length_um,533796
