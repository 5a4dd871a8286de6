name,figure,value
slider_ioat,bench_hit_latency_cycles,5
slider_ioat,bench_hit_mtps,1000
slider_ioat,cell_area_um2,8017.44
slider_ioat,core_area_um2,38212.4
slider_ioat,die_area_um2,39920
slider_ioat,excepted_endpoints,2892
slider_ioat,exceptions,8
slider_ioat,hold_slack_ns,0.003862
slider_ioat,max_delays_ns,1
slider_ioat,period_ns,1
slider_ioat,power_mw,84.417
slider_ioat,setup_slack_ns,0.031788
slider_ioat,synth_cells,43087
slider_ioat,timed_endpoints,43114
slider_ioat,wire_length_um,514967
slider_ioat_final,bench_hit_latency_cycles,5
slider_ioat_final,bench_hit_mtps,1000
slider_ioat_final,bench_lf_hit_latency_cycles,5
slider_ioat_final,bench_lf_hit_mtps,1000
slider_ioat_final,cell_area_um2,8688.78
slider_ioat_final,core_area_um2,38212.4
slider_ioat_final,die_area_um2,39920
slider_ioat_final,excepted_endpoints,2904
slider_ioat_final,exceptions,8
slider_ioat_final,hold_slack_ns,0.00787
slider_ioat_final,max_delays_ns,1
slider_ioat_final,period_ns,1
slider_ioat_final,power_mw,85.6593
slider_ioat_final,setup_slack_ns,0.017603
slider_ioat_final,synth_cells,44903
slider_ioat_final,timed_endpoints,46962
slider_ioat_final,wire_length_um,588245
