name,figure,value
pavia_efe,bench_frame_excess_cycles,0
pavia_efe,bench_layer_cycles,71
pavia_efe,bench_workload_end_ns,32386
pavia_efe,bench_workload_start_ns,826
pavia_efe,cell_area_um2,9642.15
pavia_efe,core_area_um2,24389.4
pavia_efe,die_area_um2,25840.4
pavia_efe,excepted_endpoints,908
pavia_efe,exceptions,16
pavia_efe,hold_slack_ns,0.008221
pavia_efe,max_delays_ns,1
pavia_efe,period_ns,1
pavia_efe,power_mw,71.5492
pavia_efe,setup_slack_ns,0.0588
pavia_efe,synth_cells,57931
pavia_efe,timed_endpoints,51928
pavia_efe,wire_length_um,500083
