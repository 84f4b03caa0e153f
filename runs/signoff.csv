name,figure,value
vpu_cluster,bench_chain_va_cycles,8
vpu_cluster,bench_chain_vd_cycles,6
vpu_cluster,bench_load_bits_per_cycle,128
vpu_cluster,bench_store_bits_per_cycle,128
vpu_cluster,bench_virus_window_end_ns,5588.33
vpu_cluster,bench_virus_window_start_ns,1808.33
vpu_cluster,bench_vmac_cycles,16
vpu_cluster,cell_area_um2,9510.39
vpu_cluster,core_area_um2,151263
vpu_cluster,die_area_um2,152132
vpu_cluster,die_aspect,1.66959
vpu_cluster,excepted_endpoints,1318
vpu_cluster,exceptions,22
vpu_cluster,hold_slack_ns,0.005714
vpu_cluster,max_delays_ns,33.0518
vpu_cluster,period_ns,1.01725
vpu_cluster,power_mw,281.735
vpu_cluster,setup_slack_ns,0.010026
vpu_cluster,synth_cells,50537
vpu_cluster,timed_endpoints,47144
vpu_cluster,wire_length_um,666314
vpu_lane,bench_chain_va_cycles,8
vpu_lane,bench_chain_vd_cycles,6
vpu_lane,bench_load_bits_per_cycle,128
vpu_lane,bench_store_bits_per_cycle,128
vpu_lane,bench_virus_window_end_ns,5588.33
vpu_lane,bench_virus_window_start_ns,1808.33
vpu_lane,bench_vmac_cycles,16
vpu_lane,cell_area_um2,10626.8
vpu_lane,core_area_um2,22238.6
vpu_lane,die_area_um2,22581.7
vpu_lane,die_aspect,0.500127
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,4
vpu_lane,hold_slack_ns,0.008115
vpu_lane,period_ns,1.01725
vpu_lane,power_mw,58.1951
vpu_lane,setup_slack_ns,0.005831
vpu_lane,synth_cells,73022
vpu_lane,timed_endpoints,32352
vpu_lane,wire_length_um,547199
