name,figure,value
pde,bench_cycles,32768
pde,bench_overlay_latency_cycles,19
pde,bench_pairs_per_kcycle,1000
pde,bench_stream_end_ns,627147
pde,bench_stream_start_ns,259370
pde,cell_area_um2,794020
pde,core_area_um2,6.90742e+06
pde,die_area_um2,7.08463e+06
pde,excepted_endpoints,28812
pde,exceptions,23
pde,hold_slack_ns,0.148599
pde,max_delays_ns,11.2
pde,period_ns,11.223
pde,power_mw,138.696
pde,setup_slack_ns,0.498859
pde,synth_cells,74806
pde,timed_endpoints,85492
pde,wire_length_um,3.53513e+06
pde_a1,bench_cycles,32768
pde_a1,bench_overlay_latency_cycles,19
pde_a1,bench_pairs_per_kcycle,1000
pde_a1,bench_stream_end_ns,627147
pde_a1,bench_stream_start_ns,259370
pde_a1,cell_area_um2,794020
pde_a1,core_area_um2,6.90742e+06
pde_a1,die_area_um2,7.08463e+06
pde_a1,excepted_endpoints,28822
pde_a1,exceptions,23
pde_a1,hold_slack_ns,0.1486
pde_a1,max_delays_ns,11.2
pde_a1,period_ns,11.223
pde_a1,power_mw,138.707
pde_a1,setup_slack_ns,0.499309
pde_a1,synth_cells,74833
pde_a1,timed_endpoints,85495
pde_a1,wire_length_um,3.53853e+06
