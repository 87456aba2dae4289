name,figure,value
pde,bench_cycles,32768
pde,bench_overlay_latency_cycles,19
pde,bench_pairs_per_kcycle,1000
pde,bench_stream_end_ns,627147
pde,bench_stream_start_ns,259370
pde,cell_area_um2,776348
pde,core_area_um2,6.90939e+06
pde,die_area_um2,7.08664e+06
pde,excepted_endpoints,2114
pde,exceptions,14
pde,hold_slack_ns,0.096953
pde,max_delays_ns,11.2
pde,period_ns,11.223
pde,power_mw,135.05
pde,setup_slack_ns,0.311658
pde,synth_cells,74881
pde,timed_endpoints,48324
pde,wire_length_um,3.45657e+06
