name,figure,value
slider_ioat,bench_hit_latency_cycles,5
slider_ioat,bench_hit_mtps,1000
slider_ioat,cell_area_um2,7984.1
slider_ioat,core_area_um2,38212.4
slider_ioat,die_area_um2,39920
slider_ioat,excepted_endpoints,2860
slider_ioat,exceptions,8
slider_ioat,hold_slack_ns,0.009852
slider_ioat,max_delays_ns,1
slider_ioat,period_ns,1
slider_ioat,power_mw,84.1363
slider_ioat,setup_slack_ns,0.020394
slider_ioat,synth_cells,42073
slider_ioat,timed_endpoints,42822
slider_ioat,wire_length_um,532747
slider_ioat_final,bench_hit_latency_cycles,5
slider_ioat_final,bench_hit_mtps,1000
slider_ioat_final,bench_lf_hit_latency_cycles,5
slider_ioat_final,bench_lf_hit_mtps,1000
slider_ioat_final,cell_area_um2,8591.96
slider_ioat_final,core_area_um2,38212.4
slider_ioat_final,die_area_um2,39920
slider_ioat_final,excepted_endpoints,2872
slider_ioat_final,exceptions,8
slider_ioat_final,hold_slack_ns,0.002427
slider_ioat_final,max_delays_ns,1
slider_ioat_final,period_ns,1
slider_ioat_final,power_mw,85.4349
slider_ioat_final,setup_slack_ns,0.015395
slider_ioat_final,synth_cells,44091
slider_ioat_final,timed_endpoints,46670
slider_ioat_final,wire_length_um,571782
