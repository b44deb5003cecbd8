name,figure,value
chipkill_slice,bench_cycles,4760
chipkill_slice,bench_dfi_lines_per_cycle,1
chipkill_slice,bench_link_flits_per_cycle,1
chipkill_slice,bench_rmw_cycles,6
chipkill_slice,cell_area_um2,4787.18
chipkill_slice,core_area_um2,16402.5
chipkill_slice,die_area_um2,17289
chipkill_slice,excepted_endpoints,758
chipkill_slice,exceptions,20
chipkill_slice,hold_slack_ns,0.008609
chipkill_slice,max_delays_ns,1
chipkill_slice,period_ns,1
chipkill_slice,power_mw,41.853
chipkill_slice,setup_slack_ns,0.054376
chipkill_slice,synth_cells,26549
chipkill_slice,timed_endpoints,44875
chipkill_slice,wire_length_um,260735
