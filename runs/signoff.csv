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
chipkill_slice-eco,bench_cycles,4760
chipkill_slice-eco,bench_dfi_lines_per_cycle,1
chipkill_slice-eco,bench_link_flits_per_cycle,1
chipkill_slice-eco,bench_rmw_cycles,6
chipkill_slice-eco,cell_area_um2,4789.06
chipkill_slice-eco,core_area_um2,16402.5
chipkill_slice-eco,die_area_um2,17289
chipkill_slice-eco,excepted_endpoints,760
chipkill_slice-eco,exceptions,20
chipkill_slice-eco,hold_slack_ns,0.008609
chipkill_slice-eco,max_delays_ns,1
chipkill_slice-eco,period_ns,1
chipkill_slice-eco,power_mw,41.8557
chipkill_slice-eco,setup_slack_ns,0.054151
chipkill_slice-eco,synth_cells,26509
chipkill_slice-eco,timed_endpoints,44885
chipkill_slice-eco,wire_length_um,261072
chipkill_slice_8800,bench_cycles,4792
chipkill_slice_8800,bench_dfi_lines_per_cycle,1
chipkill_slice_8800,bench_link_flits_per_cycle,1
chipkill_slice_8800,bench_rmw_cycles,6
chipkill_slice_8800,cell_area_um2,4858.49
chipkill_slice_8800,core_area_um2,16402.5
chipkill_slice_8800,die_area_um2,17289
chipkill_slice_8800,excepted_endpoints,786
chipkill_slice_8800,exceptions,22
chipkill_slice_8800,hold_slack_ns,0.006334
chipkill_slice_8800,max_delays_ns,1.609
chipkill_slice_8800,period_ns,0.909
chipkill_slice_8800,power_mw,46.0708
chipkill_slice_8800,setup_slack_ns,0.04285
chipkill_slice_8800,synth_cells,26631
chipkill_slice_8800,timed_endpoints,44881
chipkill_slice_8800,wire_length_um,256429
chipkill_slice_8800-eco,bench_cycles,4792
chipkill_slice_8800-eco,bench_dfi_lines_per_cycle,1
chipkill_slice_8800-eco,bench_link_flits_per_cycle,1
chipkill_slice_8800-eco,bench_rmw_cycles,6
chipkill_slice_8800-eco,cell_area_um2,4858.49
chipkill_slice_8800-eco,core_area_um2,16402.5
chipkill_slice_8800-eco,die_area_um2,17289
chipkill_slice_8800-eco,excepted_endpoints,786
chipkill_slice_8800-eco,exceptions,22
chipkill_slice_8800-eco,hold_slack_ns,0.006334
chipkill_slice_8800-eco,max_delays_ns,1.609
chipkill_slice_8800-eco,period_ns,0.909
chipkill_slice_8800-eco,power_mw,46.0721
chipkill_slice_8800-eco,setup_slack_ns,0.042857
chipkill_slice_8800-eco,synth_cells,26624
chipkill_slice_8800-eco,timed_endpoints,44881
chipkill_slice_8800-eco,wire_length_um,256724
chipkill_slice_8800_compact,bench_cycles,4792
chipkill_slice_8800_compact,bench_dfi_lines_per_cycle,1
chipkill_slice_8800_compact,bench_link_flits_per_cycle,1
chipkill_slice_8800_compact,bench_rmw_cycles,6
chipkill_slice_8800_compact,cell_area_um2,4862.34
chipkill_slice_8800_compact,core_area_um2,13089.9
chipkill_slice_8800_compact,die_area_um2,13883.1
chipkill_slice_8800_compact,excepted_endpoints,786
chipkill_slice_8800_compact,exceptions,22
chipkill_slice_8800_compact,hold_slack_ns,0.007523
chipkill_slice_8800_compact,max_delays_ns,1.609
chipkill_slice_8800_compact,period_ns,0.909
chipkill_slice_8800_compact,power_mw,41.2841
chipkill_slice_8800_compact,setup_slack_ns,0.031028
chipkill_slice_8800_compact,synth_cells,26539
chipkill_slice_8800_compact,timed_endpoints,45085
chipkill_slice_8800_compact,wire_length_um,243468
chipkill_slice_8800_compact_area,bench_cycles,4792
chipkill_slice_8800_compact_area,bench_dfi_lines_per_cycle,1
chipkill_slice_8800_compact_area,bench_link_flits_per_cycle,1
chipkill_slice_8800_compact_area,bench_rmw_cycles,6
chipkill_slice_8800_compact_area,cell_area_um2,4705.43
chipkill_slice_8800_compact_area,core_area_um2,13089.9
chipkill_slice_8800_compact_area,die_area_um2,13883.1
chipkill_slice_8800_compact_area,excepted_endpoints,786
chipkill_slice_8800_compact_area,exceptions,22
chipkill_slice_8800_compact_area,hold_slack_ns,0.003358
chipkill_slice_8800_compact_area,max_delays_ns,1.609
chipkill_slice_8800_compact_area,period_ns,0.909
chipkill_slice_8800_compact_area,power_mw,40.6628
chipkill_slice_8800_compact_area,setup_slack_ns,0.023737
chipkill_slice_8800_compact_area,synth_cells,26539
chipkill_slice_8800_compact_area,timed_endpoints,45085
chipkill_slice_8800_compact_area,wire_length_um,243420
chipkill_slice_8800_compact_area-mended,bench_cycles,4792
chipkill_slice_8800_compact_area-mended,bench_dfi_lines_per_cycle,1
chipkill_slice_8800_compact_area-mended,bench_link_flits_per_cycle,1
chipkill_slice_8800_compact_area-mended,bench_rmw_cycles,6
chipkill_slice_8800_compact_area-mended,cell_area_um2,4793.87
chipkill_slice_8800_compact_area-mended,core_area_um2,13089.9
chipkill_slice_8800_compact_area-mended,die_area_um2,13883.1
chipkill_slice_8800_compact_area-mended,excepted_endpoints,790
chipkill_slice_8800_compact_area-mended,exceptions,22
chipkill_slice_8800_compact_area-mended,hold_slack_ns,0.001257
chipkill_slice_8800_compact_area-mended,max_delays_ns,1.609
chipkill_slice_8800_compact_area-mended,period_ns,0.909
chipkill_slice_8800_compact_area-mended,power_mw,40.7807
chipkill_slice_8800_compact_area-mended,setup_slack_ns,0.033485
chipkill_slice_8800_compact_area-mended,synth_cells,27028
chipkill_slice_8800_compact_area-mended,timed_endpoints,45110
chipkill_slice_8800_compact_area-mended,wire_length_um,242461
chipkill_slice_8800_deep,bench_credit_loop_flits_per_cycle,1
chipkill_slice_8800_deep,bench_cycles,4919
chipkill_slice_8800_deep,bench_dfi_lines_per_cycle,1
chipkill_slice_8800_deep,bench_link_flits_per_cycle,1
chipkill_slice_8800_deep,bench_rmw_cycles,6
chipkill_slice_8800_deep,cell_area_um2,5250.49
chipkill_slice_8800_deep,core_area_um2,23410.1
chipkill_slice_8800_deep,die_area_um2,24466.9
chipkill_slice_8800_deep,excepted_endpoints,802
chipkill_slice_8800_deep,exceptions,22
chipkill_slice_8800_deep,hold_slack_ns,0.008278
chipkill_slice_8800_deep,max_delays_ns,1.609
chipkill_slice_8800_deep,period_ns,0.909
chipkill_slice_8800_deep,power_mw,41.4305
chipkill_slice_8800_deep,setup_slack_ns,0.034829
chipkill_slice_8800_deep,synth_cells,28821
chipkill_slice_8800_deep,timed_endpoints,48001
chipkill_slice_8800_deep,wire_length_um,282683
chipkill_slice_8800_lp,bench_cycles,4792
chipkill_slice_8800_lp,bench_dfi_lines_per_cycle,1
chipkill_slice_8800_lp,bench_link_flits_per_cycle,1
chipkill_slice_8800_lp,bench_rmw_cycles,6
chipkill_slice_8800_lp,cell_area_um2,4875.23
chipkill_slice_8800_lp,core_area_um2,16402.5
chipkill_slice_8800_lp,die_area_um2,17289
chipkill_slice_8800_lp,excepted_endpoints,786
chipkill_slice_8800_lp,exceptions,22
chipkill_slice_8800_lp,hold_slack_ns,0.009659
chipkill_slice_8800_lp,max_delays_ns,1.609
chipkill_slice_8800_lp,period_ns,0.909
chipkill_slice_8800_lp,power_mw,41.6861
chipkill_slice_8800_lp,setup_slack_ns,0.027772
chipkill_slice_8800_lp,synth_cells,26539
chipkill_slice_8800_lp,timed_endpoints,45082
chipkill_slice_8800_lp,wire_length_um,252694
