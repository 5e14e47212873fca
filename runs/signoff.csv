name,figure,value
iwan_wpd,bench_busy_end_ns,13370.4
iwan_wpd,bench_busy_start_ns,5754.4
iwan_wpd,bench_cycles,16799
iwan_wpd,bench_idle_end_ns,15983.6
iwan_wpd,bench_idle_start_ns,14079.6
iwan_wpd,bench_in_quads_per_cycle,2
iwan_wpd,bench_ooo_in_quads_per_cycle,2
iwan_wpd,bench_ooo_out_quads_per_cycle,2
iwan_wpd,bench_out_quads_per_cycle,2
iwan_wpd,bench_retire_latency_cycles,7
iwan_wpd,bench_throttled_issue_ratio,0.508
iwan_wpd,cell_area_um2,15053.1
iwan_wpd,core_area_um2,66466.9
iwan_wpd,die_area_um2,68807.9
iwan_wpd,excepted_endpoints,26
iwan_wpd,exceptions,10
iwan_wpd,hold_slack_ns,0.012198
iwan_wpd,max_delays_ns,6.856
iwan_wpd,period_ns,0.952
iwan_wpd,power_mw,276.103
iwan_wpd,setup_slack_ns,0.023305
iwan_wpd,synth_cells,71619
iwan_wpd,timed_endpoints,82297
iwan_wpd,wire_length_um,1.50913e+06
